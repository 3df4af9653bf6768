Run 042: release 1.2, one clean make signoff of three levels
==========================================================

This run is the release run of release 1.2. It built and judged the frozen design, its ECO and the compact derivative from a fresh clone of commit 301526b, in a build folder of its own that was empty at the start (a new folder under ``/var/cache``, linked as ``build``), as the first run of its session::

    make signoff THREADS=10 COMPACT_THREADS=5 SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release COMPACT_SIGNOFF_ARGS=--release

``make signoff`` ran the release's chain (frozen design, its sign-off and own checks, the ECO, its sign-off and own checks) at 10 threads beside the derivative (through GDS, views, sign-off and own checks) at 5 threads, with two jobs of make. No level was given ``--record``, so no rule ran a level twice. ``runs/signoff.csv`` at that commit held the frozen design's and the ECO's rows of run 029's build and the derivative's rows of run 039.

The command started at 18:40:28 and its log was last written at 22:33:25, after 3 h 53 min. No step was run by hand, and nothing was rebuilt or judged outside the one ``make`` command. The command was started in the background without keeping its exit status. The status rests on the log: with ``-k``, make prints an error line for every recipe that fails and for every target not remade, and the log (975 lines) holds none. It holds the three verdicts below and the pass line of every own check.

Stage times
-----------

From the dates of the stage and check logs in the build folder (start 18:40:28):

.. list-table::
   :header-rows: 1

   * - Step
     - Release's chain, 10 threads
     - Derivative, 5 threads
   * - Kits, synthesis, floorplan, pins, power grid, placement
     - 18:43 (3 min)
     - 18:44 (4 min)
   * - Clock tree
     - 18:48 (5 min)
     - 18:53 (9 min)
   * - Global and detailed route
     - 19:38 (50 min)
     - 19:45 (51 min)
   * - Post-route rounds 1 to 3, each with its route and extraction
     - 20:13 (35 min)
     - 21:15 (90 min)
   * - Fill, final database, GDS
     - 20:15 (2 min)
     - 21:18 (3 min)
   * - Hand-off views
     - 20:19 (4 min)
     - 21:22 (4 min)
   * - Sign-off (``--release``)
     - 20:33 (14 min)
     - 21:47 (25 min)
   * - Own checks
     - 20:54 (21 min)
     - 22:07 (20 min)
   * - ECO: replacement, frozen timing, repair and its route
     - 21:11 (17 min)
     -
   * - ECO: hold rounds at TT, FF, TT and FF, each with its route and extraction
     - 21:47 (36 min)
     -
   * - ECO: electrical step and its route, finish, GDS
     - 22:01 (14 min)
     -
   * - ECO: hand-off views
     - 22:04 (3 min)
     -
   * - ECO: sign-off (``--release``)
     - 22:20 (16 min)
     -
   * - ECO: own checks
     - 22:33 (13 min)
     -

Round 1 of both post-route stages routed at its second attempt: the frozen design's first route stopped on ``DRT-1231`` at ``lookup_pipeline.core\[1\].response.ring\[76\]$_DFFE_PP_/SE``, as in every build since run 021, and the derivative's at ``walker.tracker\[9\].walk.aux_permission\[0\]$_DFFE_PP_/SE``, as in runs 036, 038 and 039. Every other route of the three levels, the ECO's six among them, ended at its first attempt with 0 violations.

Frozen design
-------------

``signoff run signoff/delphinium_mmu.toml -j 10 --release --out build/signoff/full``, inside ``make signoff``, ended::

    SIGNOFF PASS delphinium_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed. Every figure of its ``report.json`` equals that of run 030 but the RTL simulation's time (3.4 s against 5.0 s): setup +21.6 / +161.0 / +236.3 ps and hold +15.7 / +12.2 / +7.0 ps at SS / TT / FF, clock slew 56.3 ps at TT, 58,140 placed cells, power 94.8 mW, IR drop 1.28%.

Own checks, all passed: scan shift (24 chains of 447 to 448 flops), skew 43.9 ps at SS and 48.6 ps at FF with the earliest macro clock pin 1.6 ps early at FF, SLVT share 0.46%, idle power 8.6% (extracted with ``build/kit/rcx_patterns.rules``), and the built core of 216.00 x 162.00 um.

Compared with run 030's build folder:

- ``8_final.def`` and ``8_final.v`` are equal byte for byte, and ``8_final_slow.spef`` and ``8_final_fast.spef`` are equal but for their date lines.
- ``8_final.odb`` differs from run 030's in 1,497 bytes, and is equal byte for byte to run 036's. ``7_global_route.odb`` already differs from run 030's (first at byte 681,182) and equals run 036's, the outcome of five of the eight repeats of run 040 from the same inputs. The route stage's database came out as that outcome, not as run 030's. The release's frozen database is therefore not unchanged in its bytes, and ``own_rebuild_frozen`` stays in ``signoff/pending``.
- The GDS differs in its header, as in every rebuild.

ECO
---

``signoff run signoff/delphinium_mmu_eco.toml -j 10 --release -D eco=build/eco -D frozen=build/flow -D kit=build/kit_eco --out build/signoff/eco``, inside ``make signoff``, ended::

    SIGNOFF PASS delphinium_mmu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed. Every figure of its ``report.json`` equals that of run 030 but the RTL simulation's time: setup +45.7 / +205.1 / +265.6 ps and hold +11.7 / +14.0 / +8.1 ps at SS / TT / FF, clock slew 55.3 ps at TT, 59,958 placed cells, power 95.1 mW, IR drop 1.28%.

Own checks, all passed: scan shift, skew 58.7 ps at SS and 57.9 ps at FF with no macro clock pin early, SLVT share 0.47%, idle power 8.8% (extracted with ``build/kit_eco/rcx_patterns.rules``), the built core, no banned master among 514,783 instances, and all 10,962 registers and 17 macros of the frozen design under their names.

Compared with run 030's build folder: ``8_final.def``, ``8_final.v`` and the round record ``eco_hold.txt`` are equal byte for byte. The extracted wires of the final database and of every round (nine SPEF files) are equal but for their date lines. The database files differ in their bytes, as in run 030 against run 029.

Compact derivative
------------------

Every database of the derivative, from ``2_floorplan.odb`` through ``7_postroute3.odb`` and ``8_final.odb``, equals run 039's byte for byte (``cmp``), as do its views but for dates: the netlist, LEF, Liberty views and constraints are equal, the SPEF files differ only in their date lines, and the GDS only in the dates of its library and structure records (135 records). The flow's own figures after each stage are therefore run 039's. Its final timing was +7.8 / +212.1 / +280.7 ps of setup and +25.3 / +23.3 / +1.5 ps of hold at SS / TT / FF. The last round's hold repair again printed ``Inserted 275 hold buffers``, against 6,494 new ``hold*`` instances in run 039's equal database.

``signoff run signoff/delphinium_mmu_compact.toml -D compact=build/compact -D kit=build/kit_eco -j 5 --release --out build/signoff/compact``, inside ``make signoff``, ended::

    SIGNOFF PASS delphinium_mmu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed (25 of 25 items against the derivative's rows of ``runs/signoff.csv``, written from run 039). Every figure of its ``report.json`` equals that of run 039 but the RTL simulation's time (3.4 s against 3.7 s):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, mode ``func``, SS / TT / FF
     - +7.8 / +213.4 / +282.8 ps
   * - Hold, both modes, SS / TT / FF
     - +25.3 / +21.0 / +1.5 ps
   * - Clock slew at TT
     - 56.1 ps
   * - Static IR drop
     - 1.57% (worst rail)
   * - Power, workload at TT
     - 95.9 mW, 83.4 of it in macros
   * - Outline and cells
     - die 207.36 x 155.52 um, 32,248.6 um2; 67,824 placed cells, 9,797.8 um2 of cell area
   * - Wire
     - 629,192 um, no router violation, no DRC marker of a judged rule
   * - Bench, coverage, mutants
     - 1,000 lookups and hits per kcycle, hit latency 6 cycles; 99.3% of lines and 99.0% of branches; 26 of 30 and 18 of 20

Own checks of ``make compact-checks``, all passed::

    core 203.04 x 152.28 um, starting utilization 60.3%, placed 63.8%
    7 passed, 0 failed
    the check failed the spoiled case on its outline, macros, pins, keep-outs and scan chains, as it must
    pass scan shift: 24 chains of 447 to 448 flops, 10751 flops in all, a random pattern of 928 bits through each
    slow corner: 10348 flops and 17 macro clock pins, arrival 646.5 to 709.8 ps, skew 63.3 ps
      flop mean 684.5 ps, earliest macro clock pin walker.walk_cache.walk_tag_way0.ram/clk at 680.0 ps, 4.5 ps early
    fast corner: 10348 flops and 17 macro clock pins, arrival 386.5 to 445.2 ps, skew 58.7 ps
      flop mean 415.3 ps, earliest macro clock pin walker.walk_cache.walk_tag_way0.ram/clk at 413.6 ps, 1.6 ps early
    67455 logic cells: 54283 LVT, 12982 RVT, 190 SLVT, SLVT share 0.28%
    extraction rules: build/kit_eco/rcx_patterns.rules
    idle standard-cell power is 11.4% of full load
    pass no banned master among 361994 instances

The views' sessions printed the clock latencies of run 039 (``clk`` 619.0 / 473.6 / 390.6 ps and ``hclk`` 197.5 / 151.5 / 124.9 ps mean at SS / TT / FF), which ``doc/integration.rst`` gives.

Paths and pictures
------------------

After the derivative's own checks had ended, its build folder and both kits were copied with their dates into a second checkout of commit 301526b (``cp -a``). The kits' stamps were touched there, since the fresh checkout's scripts were newer than them and make would otherwise have rebuilt the updated kit. Then ``make compact-paths``, ``make compact-routed-picture`` and ``make compact-congestion-picture`` ran at 5 threads beside the ECO. No stage was rebuilt.

- The worst setup and hold paths of each mode at SS, TT and FF, with both hops of the scan lockup latch, turned into a record by ``flow/path_record.sh``, equal ``runs/039_paths_compact.rst`` line for line but for its title and its first sentence. That file is therefore this run's record of the derivative's paths as well. At SS the lockup latch has +4,784.0 ps setup and +128.0 ps hold into it, and +5,235.0 ps setup and +4,540.5 ps hold out of it.
- The routed picture is byte for byte ``runs/039_routed_compact.png``.
- The congestion picture of the global route is ``runs/042_congestion_compact.png``. It is byte for byte ``doc/compact/congestion.png``, drawn from the arrangement's first global route (run 032).

Verdict
-------

The three levels of release 1.2 pass ``signoff run --release`` in one clean ``make signoff`` of commit 301526b, and every own check of the three levels passes. The frozen design's DEF, netlist and wires, and the ECO's DEF, netlist, round record and wires, equal release 1.1's (run 030). The frozen design's final database does not equal run 030's in its bytes. It differs in pin-access records and equals run 036's. That row stays in ``signoff/pending``.

What was not done
-----------------

- The command's exit status was not kept; it is inferred from the log as above.
- The frozen database's bytes were not made to follow from the route stage's inputs (run 040); the flow cannot choose them.
- ``make signoff``'s split of ``--release --record`` into two runs of a level was again not run.
