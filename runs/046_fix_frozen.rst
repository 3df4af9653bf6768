Run 046: the mend of two RTL faults on the frozen design
========================================================

This run built the level ``delphinium_mmu`` with the mend, ``eco/fix_rtl.patch``, as a functional ECO of the frozen design's final database, and judged it with ``signoff run signoff/delphinium_mmu.toml --record``. The start was run 045's ``build/flow/8_final.odb`` and ``8_final.v``, copied into the session's build folder while run 045 went on. Every step ran through make (``make fix-flow-views THREADS=3``, then ``make full-signoff THREADS=3 SIGNOFF_ARGS=--record``) under ``nice`` beside run 045, at 3 threads, with ``-o build/flow/8_final.odb`` so that make took the copied start as it stood.

The faults
----------

The mend follows the two faults of ``doc/design_review.rst`` rows 29 and 30. Their unit benches, written from the faults' descriptions by an engineer who did not write the mend, fail on the released RTL and pass on the mended r0 and r1 (``make fix-unit``)::

    released r0, command_crossing: fails, as it must (71738 passed, 298 failed)
    mended r0, command_crossing: PASS
    mended r1, command_crossing: PASS
    released r0, walker_reserve: fails, as it must (671905 passed, 19 failed)
    mended r0, walker_reserve: PASS
    mended r1, walker_reserve: PASS

The first form of the crossing's mend widened ``settle_count`` to two bits. It passed the locked bench (16 of 16), but it renamed the released register and added a flop, which a layout ECO would have to place, clock and put on a scan chain. The mend keeps the crossing's registers: ``settle_count`` high with ``settling`` low is the state that waits for the sample after the copy. With it, the locked bench passed again on the mended r0, with lines 99.3%, branches 99.0% and mutants 26 of 30 and 18 of 20, the survivors those of r0.

Patch
-----

``make fix-flow-synth`` synthesized the mended sources on the installed kit (47,428 cells, the same count as r0), and ``eco/netlist_patch.py`` matched them against the frozen final netlist::

    compare points: 208 clock_gate, 1444 macro_pin, 286 output, 10757 register, 12695 in all
    candidate matches: 45565 of 48886 target nets have a start net of equal signature, 274 more an inverted one
    changed points: 28
    proved matches at the cut: 108 of 111 tried, 95 cut nets, 8 of them inverted
    patch cells: 87
    reconnections: 28
    removed cells: 64
    self-proof passed: all 12695 compare points of the patched netlist equal the target's

The 28 changed points are the D pins of ``command_abort``, ``command_start``, ``running`` and ``settle_count`` in the command crossing and of the 24 bits of ``queued_reserve`` and ``direct_reserve`` in the walker.

The first layout trial stopped
------------------------------

The first patch took, for one net of the walker's new logic, the complement of ``lookup_pipeline.core[0].response._1465_``, a buffered copy of the core reset in the response queue. Every such copy has the same function, and the generator took the first in name order. Its patch inverter ``fix_patch_2`` (``INVx1``) was placed between that net's driver in the response queue and its load in the walker. After the patch's route, on the extracted wires::

    worst slew: fix_patch_72/B2                       320.0  575.8 -255.8 (VIOLATED)
    load split: fix_patch_72/B2 at 575.8 ps has no strong buffer as its driver, left
    load split: fix_patch_2/Y at 509.2 ps is a driver, left

The electrical step's ``repair_design`` left both pins, and the trial was stopped during the step's route. Among candidates of one function the generator now takes the one nearest in the hierarchy. The second patch has the same 87 cells, 28 reconnections and 64 removed gates, and every net that it reads lies in ``walker`` or ``command_crossing`` but one top-level net.

Layout
------

::

    functional patch
      cells added 87, removed 64, start cells moved 0
      changed points reconnected: 28, nets created 87, emptied nets removed 64
    nets rerouted: 203
    patch: 1 route attempts, routed: 0 violations

On the patch's extracted wires no pin was over 320 ps of slew, 12 were over 304 ps and 64 over 288 ps, and setup was +24.4 / +164.8 / +238.8 ps and hold +15.8 / +15.4 / +7.1 ps at SS / TT / FF. The electrical step inserted 22 buffers on 11 nets for slew and 10 hold buffers, left no pin over 288 ps, resized no start cell and moved none, and its route ended at its first attempt with 0 violations. The finish read::

    final, extracted
      slow    setup    21.0 ps  hold    12.8 ps
      typical setup   162.4 ps  hold    11.4 ps
      fast    setup   237.0 ps  hold     8.3 ps
      pins over 320 ps of slew at any corner: 0
      pins over 288 ps of slew at any corner: 0

Sign-off
--------

``signoff run signoff/delphinium_mmu.toml -j 3 --record -D fix=build/fix/flow -D flow=build/flow --out build/signoff/full``, inside ``make full-signoff``, ended::

    SIGNOFF PASS delphinium_mmu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote the level's 23 figures to ``runs/signoff.csv``, in place of those of run 029's frozen design. Against release 1.2's frozen design (runs 030, 042 and 045, whose figures are equal):

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design, run 045
     - With the mend, run 046
   * - Setup, mode ``func``, SS / TT / FF
     - +21.6 / +161.0 / +236.3 ps
     - +23.2 / +162.8 / +238.3 ps
   * - Hold, SS / TT / FF
     - +15.7 / +12.2 / +7.0 ps
     - +15.1 / +12.1 / +9.4 ps
   * - Placed cells, cell area
     - 58,140, 9,035.7 um2
     - 58,195, 9,043.1 um2
   * - Wire
     - 639,022 um
     - 642,123 um
   * - Clock slew at TT, power, IR drop
     - 56.3 ps, 94.8 mW, 1.28%
     - 56.3 ps, 94.8 mW, 1.28%
   * - ``frozen``
     - not applicable
     - 119 cells added, 64 removed, 0 resized, 0 moved, 448 nets rerouted
   * - ``equiv``
     - against the frozen synthesis
     - against the mended synthesis, 6 of 6 items

The 119 added cells are the patch's 87, the electrical step's 22 slew buffers and 10 hold buffers. The bench, coverage and mutants of the locked testbench on the mended sources passed as in the function runs: 16 of 16, lines 99.3%, branches 99.0%, mutants 26 of 30 and 18 of 20.

Own checks of ``make full-checks``::

    pass scan shift: 24 chains of 447 to 448 flops, 10751 flops in all, a random pattern of 928 bits through each
    slow corner: 10348 flops and 17 macro clock pins, arrival 495.8 to 540.0 ps, skew 44.2 ps
      flop mean 514.8 ps, earliest macro clock pin walker.walk_cache.walk_tag_way0.ram/clk at 515.8 ps, -1.0 ps early
    fast corner: 10348 flops and 17 macro clock pins, arrival 294.7 to 342.9 ps, skew 48.3 ps
      flop mean 311.9 ps, earliest macro clock pin lookup_pipeline.tlb_array.tlb_tag_way3.ram/clk at 310.6 ps, 1.3 ps early
    57827 logic cells: 53807 LVT, 3752 RVT, 268 SLVT, SLVT share 0.46%
    pass SLVT share
    idle standard-cell power is 8.6% of full load
    pass idle power
    built core 216.00 x 162.00 um, die 220.32 x 165.24 um
    pass utilization

Every own check passed, with the figures of the frozen design but for 0.3 ps of skew at SS and at FF.

What was not done
-----------------

- The run is not a clean build: its start was copied from run 045's build folder, and it ran at 3 threads under ``nice`` beside that run.
- The crossing's skew condition (``doc/plan.rst``, Command crossing) was not measured.
