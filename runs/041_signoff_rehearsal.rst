Run 041: release 1.1's chain after the route, with the present scripts, and sign-off under --release of three finished builds
===========================================================================================================================

Since run 036, the post-route scripts have changed for the derivative, in commits a9a1f63 to 02ef212. The frozen design and the ECO read the same files, with every new setting at the value that keeps their old steps: ``flow/postroute.tcl``, ``flow/postroute_clock.tcl``, the new ``flow/macro_clock.tcl``, ``flow/clock_balance.tcl`` and, for the ECO's electrical step, ``flow/far_loads.tcl``. The last now moves only the loads of BUFx12 and up.

No build of release 1.1's levels had run with them. Release 1.2 asks for release 1.1's levels as released. This run rebuilt them from run 036's routed database with the present scripts. It also ran each level's sign-off under ``--release`` on finished builds, before the release run, which must start first in a session of its own.

Release 1.1's chain from the route
----------------------------------

A clone of commit d6bd225, with the kit folders of run 036's build and its frozen stages up to ``7_route.odb`` copied into an empty build folder, ran::

    make -o build/flow/7_route.odb -o build/kit/kit.stamp -o build/kit/layout.stamp -o build/kit_eco/update.stamp \
      build/flow/8_final.gds eco THREADS=10

The ``-o`` options keep the copied route and kits as they stand. Without them, the changed ``flow/settings.tcl`` in every stage's sum would have rebuilt the chain from synthesis. The chain ran the three post-route rounds, the final stage, the GDS and the whole ECO with the present scripts. It ran from 16:08 to 18:07, beside the other runs of this session.

Frozen level:

- The rounds and the final stage equal run 036's byte for byte: ``7_postroute.odb``, ``7_postroute2.odb``, ``7_postroute3.odb`` and ``8_final.odb``. Round 1's log equals run 036's but for times and memory.
- ``8_final.def`` and ``8_final.v`` equal run 030's, the release's, byte for byte.
- ``8_final_slow.spef`` and ``8_final_fast.spef`` equal run 030's but for the date in their header.
- ``8_final.odb`` differs from run 030's as run 036's does: by the route stage's pin-access records of run 040, taken over with the copied ``7_route.odb``.
- Final stage: setup +1.6 ps at SS, hold +7.5 ps at FF, as in run 030.

ECO: the whole of ``make eco`` ran, with every detailed route at its first attempt.

- ``8_final.def``, ``8_final.v`` and the round record ``eco_hold.txt`` equal run 030's and run 036's byte for byte.
- ``8_final_slow.spef`` and ``8_final_fast.spef`` equal run 030's but for the date in their header.
- The ECO record of its final stage equals run 030's line for line.
- The electrical step moved 18 loads of ``net13228``, a BUFx16f, as before. The split's new bar at BUFx12 changes nothing here.
- ``eco_replaced.odb`` equals run 036's. The ECO's routed databases differ from run 036's, from ``eco_route.odb`` on, at byte 32,611,923. Run 036's differ from run 030's at byte 681,790. The DEF and wires are equal, as for the frozen route stage of run 040. The differing records were not dumped.

Sign-off under --release on three finished builds
-------------------------------------------------

A second clone, of commit ad36878, took copies of the kit folders and of the frozen and ECO folders of run 036's build, and of the derivative's folder of run 039. To see what ``make signoff`` would run, the following was started:

``make -n signoff THREADS=4 COMPACT_THREADS=2 SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release COMPACT_SIGNOFF_ARGS=--release``

Under ``-n``, make still runs every recipe line that calls ``$(MAKE)``. In the sign-off rules, the ``signoff run`` of each level stands on such a line. So the three sign-off runs ran for real, with ``--release``, on the copied folders, while make only printed the stages, views and own checks. The stages would have been rebuilt from synthesis, since the scripts' sums differ from run 036's. No stage, view or own check ran. The sign-off runs took 16:29 to about 17:55, two jobs at a time as ``make signoff`` runs them, with 4 and 2 threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Build judged
     - Verdict under ``--release``
   * - ``delphinium_mmu``
     - run 036's frozen design (DEF, netlist and wires of run 030)
     - ``SIGNOFF PASS delphinium_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``delphinium_mmu_eco``
     - run 036's ECO (DEF, netlist, round record and wires of run 030)
     - ``SIGNOFF PASS delphinium_mmu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``
   * - ``delphinium_mmu_compact``
     - run 039's derivative
     - ``SIGNOFF PASS delphinium_mmu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``

The derivative's ``record`` item passed against the rows that run 039 wrote. The printed plan puts the frozen level's views after its final stage and before its sign-off, as commit d6bd225 arranged.

What this run shows, and what not
---------------------------------

- Release 1.1's two levels come out of the present scripts as released, from the same routed database. What a release run adds to this is the route stage, whose bytes run 040 found to vary.
- Each level passes ``signoff run --release`` on a build equal in its files to the one a release run is expected to give.
- It is not a run of ``make signoff``. No stage, view or own check ran under it, and the levels were not built side by side. The own checks were not run on these copies. Release 1.1's own checks passed in run 030, and the derivative's in run 039.
