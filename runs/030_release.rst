Run 030: release 1.1, one clean make signoff
============================================

This run is the release run of release 1.1. It rebuilt both levels from a fresh clone of commit 47085c4, in a build folder of its own that was empty at the start (a new folder under ``/var/cache``, linked as ``build``), at a pinned 10 threads, as the first run of its session::

    make signoff THREADS=10 SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release

Before it, ``runs/signoff.csv`` at that commit held the record that ``signoff run --record`` wrote for each level in a run of its own on run 029's build (the frozen design's row equal to run 024's, the ECO's from run 029). ``make signoff`` made the frozen design from synthesis to GDS and its hand-off views, ran the frozen design's sign-off with ``--release``, the project's own checks, the updated kit, the ECO, the ECO's views, the ECO's sign-off with ``--release`` and the ECO's own checks. Neither level was given ``--record``, so no rule ran a level twice. The run started at 13:04:01 and ended at 17:26:46, after 4 h 22 min 45 s (``time``: real 262m45s), with exit status 0. No step was run by hand, and nothing was rebuilt or judged outside the one ``make`` command.

Stage times
-----------

From the dates of the stage logs in ``build/flow/logs`` and ``build/eco/logs`` (start 13:04:01):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - Kit copy and synthesis
     - 13:04
     - 1
   * - Floorplan, pins, power grid
     - 13:06
     - 1
   * - Placement
     - 13:08
     - 3
   * - Clock tree
     - 13:13
     - 5
   * - Global and detailed route
     - 14:07
     - 54
   * - Post-route rounds 1 to 3 with their extractions and routes
     - 14:46
     - 39
   * - Fill, final database, GDS
     - 14:48
     - 2
   * - Hand-off views
     - 14:53
     - 5
   * - Sign-off of the frozen design (``--release``)
     - 15:11
     - 18
   * - Own checks of the frozen design
     - 15:26
     - 16
   * - Updated kit
     - 15:27
     - 1
   * - ECO: frozen timing, replacement of the banned cells
     - 15:32
     - 5
   * - ECO: repair and first route
     - 15:48
     - 16
   * - ECO: hold rounds at TT, FF, TT and FF, each with its route and extraction
     - 16:30
     - 42
   * - ECO: electrical step and its route
     - 16:43
     - 13
   * - ECO: finish, GDS
     - 16:47
     - 4
   * - ECO: hand-off views
     - 16:51
     - 4
   * - Sign-off of the ECO (``--release``)
     - 17:10
     - 19
   * - Own checks of the ECO
     - 17:26
     - 16

Frozen design
-------------

The frozen design of this run is release 1.0's. Its final database (``8_final.odb``) and netlist (``8_final.v``) have the same SHA-256 as run 024's, and the flow's own figures after each stage equal run 024's to the tenth of a picosecond; only the GDS differs, in its header. Round 1 of the post-route stage again needed a second route, after ``DRT-1231`` at ``lookup_pipeline.core\[1\].response.ring\[76\]$_DFFE_PP_/SE`` (cause in the run 021 record); rounds 2 and 3 routed at the first attempt. The flow's own figures (setup and hold in ps, slow and fast corners in one session)::

    clock tree timing       slow setup  50.1  hold  15.3   fast setup 241.9  hold  8.4
    global route timing     slow setup  36.8  hold  14.3   fast setup 252.2  hold  7.8
    round 1 routed          slow setup  68.6  hold -15.1   fast setup 275.5  hold -6.4
    round 1 repaired        slow setup  16.2  hold   8.4   fast setup 240.8  hold  5.0
    round 2 repaired        slow setup  10.8  hold  14.6   fast setup 234.2  hold  5.1
    round 3 repaired        slow setup   1.5  hold  15.8   fast setup 219.0  hold 10.0
    final timing            slow setup   1.6  hold  15.9   fast setup 219.0  hold  7.5

``signoff run signoff/delphinium_mmu.toml -j 10 --release --out build/signoff/full``, inside ``make signoff``, ended::

    SIGNOFF PASS delphinium_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed (25 of 25 items against the frozen design's row of ``runs/signoff.csv``). Every figure of its ``report.json`` equals that of release 1.0's release run but the RTL simulation's time (5.0 s against 4.8 s): setup +21.6 / +161.0 / +236.3 ps and hold +15.7 / +12.2 / +7.0 ps at SS / TT / FF, clock slew 56.3 ps at TT, 58,140 placed cells in 9,035.7 um2, power 94.8 mW and IR drop 1.28%, 0 router markers, 0 DRC markers of judged rules, LVS and equivalence clean, bench 1,000 lookups and hits per kcycle with a hit latency of 6 cycles, coverage 99.3% of lines and 99.0% of branches, mutants 26 of 30 and 18 of 20.

The own checks of ``make own-checks``, run by ``make signoff`` on the same database, all passed::

    pass scan shift: 24 chains of 447 to 448 flops, 10751 flops in all, a random pattern of 928 bits through each
    slow corner: 10348 flops and 17 macro clock pins, arrival 495.0 to 538.9 ps, skew 43.9 ps
    fast corner: 10348 flops and 17 macro clock pins, arrival 293.4 to 342.1 ps, skew 48.6 ps
    57771 logic cells: 53768 LVT, 3735 RVT, 268 SLVT, SLVT share 0.46%
    idle standard-cell power is 8.6% of full load
    built core 216.00 x 162.00 um, die 220.32 x 165.24 um

The frozen design of release 1.1 is signed off.

Hand-off views of the frozen design, in ``build/flow/views``: ``delphinium_mmu.gds``, ``delphinium_mmu.lef``, ``delphinium_mmu.v``, ``delphinium_mmu_slow.lib``, ``_typical.lib``, ``_fast.lib``, ``delphinium_mmu_slow.spef``, ``_typical.spef``, ``_fast.spef``, ``delphinium_mmu_func.sdc`` and ``delphinium_mmu_shift.sdc``. Their sessions printed the mean clock arrival of run 024: ``clk`` 457.3 / 350.7 / 289.2 ps and ``hclk`` 175.7 / 135.0 / 112.2 ps at SS / TT / FF.

The routed picture (``runs/030_routed.png``) and the congestion picture (``runs/030_congestion.png``) were drawn from this run's final and global-route databases by ``make routed-picture`` and ``make congestion-picture`` at 2 threads, in a copy of the frozen build folder with its dates kept and a checkout of the same commit, while the ECO ran. Both are byte for byte those of run 024. The worst paths of each mode at SS, TT and FF are in ``runs/030_paths.rst``, from ``make paths`` on the same copy and ``flow/path_record.sh``; they equal run 024's and match sign-off's slacks.

ECO
---

``make eco`` built the updated kit (withdrawing the 48 masters of ``doc/banned_cells.txt``) and the ECO from this run's frozen database with the scripts of commit 47085c4, which are run 029's (b5110e7, and a comment changed in 827db0a): the replacement of the banned cells, the repair and its route, the hold rounds at TT, FF, TT and FF with their routes, the electrical step and its route, the finish and the GDS. Every detailed route of the ECO ended at its first attempt with 0 violations. The ECO's record of rounds (``build/eco/eco_hold.txt``), its finish log, and its DEF, netlist and SPEF equal run 029's (compared without their date lines); the database files differ in their bytes. The ECO therefore has run 029's figures: 59,958 placed cells (1,818 added, 2,801 replaced, 26 clock sinks moved to 11 new clock buffers, 18 far loads moved to one new buffer), no pin over 288 ps of slew at any corner after routing (worst 288.0 ps at SS, 254.0 ps at TT, 258.1 ps at FF).

``signoff run signoff/delphinium_mmu_eco.toml -j 10 --release -D eco=build/eco -D frozen=build/flow -D kit=build/kit_eco --out build/signoff/eco``, inside ``make signoff``, ended::

    SIGNOFF PASS delphinium_mmu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed (25 of 25 items against the ECO's row of ``runs/signoff.csv``, written from run 029). Every figure of its ``report.json`` equals that of the ``--release`` run on run 029's database but the RTL simulation's time: setup +45.7 / +205.1 / +265.6 ps and hold +11.7 / +14.0 / +8.1 ps at SS / TT / FF, clock slew 55.3 ps at TT, 59,958 placed cells in 9,175.7 um2 (59.3% of the core), wire length 644,198 um, power 95.1 mW (83.5 mW in the macros), IR drop 1.14% on ``VDD`` and 1.28% on ``VSS``, 0 router markers and 0 DRC markers of judged rules; ``frozen``, ``equiv``, ``lvs``, ``electrical`` and ``clocks`` passed.

The own checks of ``make eco-checks``, run by ``make signoff`` on the same database, all passed::

    pass scan shift: 24 chains of 447 to 448 flops, 10751 flops in all, a random pattern of 928 bits through each
    slow corner: 10348 flops and 17 macro clock pins, arrival 506.3 to 565.0 ps, skew 58.7 ps
      flop mean 528.6 ps, earliest macro clock pin walker.walk_cache.walk_tag_way0.ram/clk at 530.8 ps, -2.2 ps early
    fast corner: 10348 flops and 17 macro clock pins, arrival 299.7 to 357.6 ps, skew 57.9 ps
      flop mean 319.8 ps, earliest macro clock pin lookup_pipeline.tlb_array.tlb_tag_way3.ram/clk at 319.9 ps, -0.0 ps early
    59589 logic cells: 53818 LVT, 5491 RVT, 280 SLVT, SLVT share 0.47%
    idle standard-cell power is 8.8% of full load
    built core 216.00 x 162.00 um, die 220.32 x 165.24 um
    pass no banned master among 514783 instances
    pass all 10962 registers and 17 macros of the frozen design are in 8_final.odb under their names

The ECO of release 1.1 is signed off.

Hand-off views of the ECO, in ``build/eco/views``: the same set as the frozen design's, made by ``make eco-views`` with the updated kit. Their sessions printed a mean clock arrival of ``clk`` 469.3 / 360.1 / 297.1 ps and ``hclk`` 179.5 / 137.7 / 114.3 ps at SS / TT / FF.

The routed ECO (``runs/030_routed_eco.png``) was drawn by ``flow/routed_picture.tcl`` (the command of ``make routed-picture``, with ``FLOW_DIR=build/eco KIT_DIR=build/kit_eco`` under ``xvfb-run``) in the same copy of the build folder, to which the ECO's folder and the updated kit were copied with their dates once the ECO's views were written; it is byte for byte run 029's picture. The worst paths of each mode at SS, TT and FF and both hops of the scan lockup latch are in ``runs/030_paths_eco.rst``, from ``make paths FLOW=build/eco KIT=build/kit_eco`` on that copy; they equal run 029's and match sign-off's slacks.

Verdict
-------

Both levels of release 1.1 pass ``signoff run --release`` in one clean ``make signoff`` of commit 47085c4, and every own check of both levels passes. ``signoff/pending`` is empty.

What was not done
-----------------

- ``make signoff`` can split ``--release --record`` into a record run and a release run of a level; this run passed ``--release`` alone to each level, so that split has still not run in a release.
- The frozen design's post-route round 1 still needs a second route after ``DRT-1231`` (cause in the run 021 record); the ``make`` rule handles it without a hand step.
- The weaknesses of the ECO listed in the README (the hold rounds' new buffers timed without wires, a slew margin that does not cover the largest rise measured in run 031) stand as they were; this run changed no script.

