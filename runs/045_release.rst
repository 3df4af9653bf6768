Run 045: release run of commit 01fadd1, cut by an out-of-memory kill
=====================================================================

This run was to be the release run of release 1.3. It started first in its session, at 12:57:16, as one ``make signoff`` of all four levels from a fresh clone of commit 01fadd1 and a build folder of its own that was empty at the start (a new folder under ``/var/cache``, linked as ``build``), with its exit status kept in its log::

    make signoff THREADS=10 COMPACT_THREADS=5 SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release R1_SIGNOFF_ARGS=--release COMPACT_SIGNOFF_ARGS=--release > release.log 2>&1; echo "make signoff exit status $?" >> release.log

The machine had been replaced since release 1.2, so the build folders of runs 030, 042 and 043 were gone, and Rumur and xvfb were installed again from Debian before the run.

The kill
--------

At 16:54:26 the kernel's out-of-memory killer ended the detailed route of the ECO's last hold round (``eco_fast2``, 13.1 GB resident at 10 threads)::

    Out of memory: Killed process 28078 (openroad.bin) total-vm:13755468kB, anon-rss:13059668kB

Beside the release, the session ran the mend's own layout and sign-off (run 046) and a trial of the mended derivative under ``nice``: a sign-off process of 8.2 GB and a detailed route that was growing. Together with the release's ECO route and the derivative's sign-off they took the machine's 47 GB. The kill was caused by those runs, not by the release's own steps. The trial of the mended derivative was stopped after the kill, and nothing more was started beside the release.

With ``-k``, make went on. The rule ``release-signoff`` of commit 01fadd1 builds the ECO's database in one sub-make and then runs the ECO's sign-off and r1's build side by side in another. The first sub-make failed with the route, and the second began the ECO again from its first step at 16:54 (``eco/eco.tcl`` ended at 16:57), as that rule's recipe removes the ECO's route logs and round record and starts over. The run's exit status therefore cannot be 0, and the run is not a clean release run, whatever its verdicts.

Results
-------

Times are those of the files in the build folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Release's chain, 10 threads
     - Derivative, 5 threads
   * - Final database
     - 14:54 (frozen design)
     - 16:18
   * - Sign-off (``--release``)
     - 15:22
     - 16:57
   * - ECO, first build
     - from 15:45 to its kill at 16:54, in the route of its fourth hold round
     -
   * - ECO, second build
     - from 16:54, in its fourth hold round at 17:54
     -

Frozen design: ``signoff run signoff/delphinium_mmu.toml -j 10 --release`` passed 28 items, with ``lock`` not applicable (``there is no ../shared/lock, so nothing was compared``), and ``record`` passed against run 029's figures. Setup +21.6 / +161.0 / +236.3 ps and hold +15.7 / +12.2 / +7.0 ps at SS / TT / FF, clock slew 56.3 ps, 58,140 placed cells, 94.8 mW, IR drop 1.28%, as in releases 1.1 and 1.2. Its own checks passed: scan shift through 24 chains of 447 to 448 flops, skew 43.9 ps at SS and 48.6 ps at FF with the earliest macro clock pin 1.6 ps early at FF, SLVT share 0.46%, idle power 8.6%, and the built core of 216.00 x 162.00 um.

Compact derivative::

    SIGNOFF PASS delphinium_mmu_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` passed against run 039's figures: setup +7.8 / +213.4 / +282.8 ps and hold +25.3 / +21.0 / +1.5 ps, 67,824 placed cells, 95.9 mW. Its own checks passed: the floorplan check and its spoiled case, skew 63.3 ps at SS and 58.7 ps at FF with the earliest macro clock pin 4.5 ps early at SS, SLVT share 0.28%, scan shift, idle power 11.4%, and no banned master among 361,994 instances.

ECO and r1: when this record was written, the ECO's second build was in its last hold round, and its sign-off and r1's build and sign-off were still to run. Their verdicts are not part of this record.

What was not done
-----------------

- Release 1.3 is not made. Its release run has to be repeated with nothing else on the machine.
- The views were not compared with those of earlier releases, whose build folders were lost with the machine. Each level's ``record`` item compared its figures with ``runs/signoff.csv`` instead.
