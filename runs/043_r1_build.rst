Run 043: revision r1, functional ECO of the ECO level
====================================================

This run built revision r1 from the ECO level's final database in ``build/eco`` (release 1.1's ECO, whose DEF, netlist and wires runs 030 and 042 reproduced) and judged it with ``signoff run signoff/delphinium_mmu_r1.toml --record``. It ran on the working tree of the session, at 10 threads, with the step by step restarts given below. Release 1.3 will build it again from a clean clone in one ``make signoff``.

Sources and synthesis
---------------------

``make r1-src`` applied ``eco/r1_rtl.patch`` and ``eco/r1_tb.patch`` to copies of ``rtl/`` and ``tb/``. ``make r1-synth`` gave 47,532 cells on the updated kit (47,515 counted by sign-off's ``size``), against 47,440 for r0 on the same kit, with the same 10,753 register names.

The first RTL patch made opcode 6 and the ``REVISION`` register only. r1's testbench then failed in ``test=cases`` at its case "first above last in one group", where the command removed the permission-cache entry of the group that holds both ends of an empty range. The patch now scans a range command whose first page lies above its last with no scope, for opcodes 4 and 6 (``doc/design_review.rst`` row 28), and r1's synthesis and patch were made again before any layout was judged.

Function
--------

``signoff run signoff/delphinium_mmu_r1.toml --only lock,design,bench,coverage,mutants -j 4`` on the final patches::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed

Lines 99.3% and branches 99.0%, with no missed line or branch in r1's changes (the five uncovered points are r0 lines). Mutants 26 of 30 and 18 of 20 in control logic, the survivors being the six of r0. ``make -C model model`` passed all nine runs, ``messages-r1`` with 8,056,810 states in 89 s, and ``make -C model model-faults`` failed all 26 variants as expected, among them ``plane-range-by-page`` on "obtained before a completed invalidation".

Patch
-----

``eco/r1_patch.py`` read the ECO's final netlist (59,975 instances) and r1's synthesis, simulated 4,096 vectors, and proved the 12,676 compare points of equal signatures in ABC. The five that ``&fraig`` left undecided were found satisfiable by ``dsat``, so 19 points changed:

.. code-block:: text

   register   ahb_slave.ahb_hrdata\[0\]$_SDFFE_PN0P_/D (abc counterexample)
   register   ahb_slave.ahb_hreadyout$_SDFF_PN1_/D (simulation, vector 1339)
   register   ahb_slave.ahb_hresp$_SDFF_PP0_/D (simulation, vector 1820)
   register   ahb_slave.error$_SDFFE_PP0P_/D (simulation, vector 1339)
   register   ahb_slave.error_phase$_SDFF_PN0_/D (simulation, vector 1339)
   register   ahb_slave.request_opcode\[0\]$_DFFE_PP_/D (simulation, vector 1339)
   register   ahb_slave.request_opcode\[1\]$_DFFE_PP_/D (simulation, vector 1820)
   register   ahb_slave.request_opcode\[2\]$_DFFE_PP_/D (simulation, vector 1615)
   register   command_crossing.command_busy$_SDFFE_PN0P_/D (simulation, vector 1339)
   register   command_crossing.request$_SDFFE_PN0P_/D (simulation, vector 1339)
   register   lookup_pipeline.permission_cache.channel.way_clear\[0\]$_DFF_P_/D (simulation, vector 332)
   register   lookup_pipeline.permission_cache.channel.way_clear\[1\]$_DFF_P_/D (abc counterexample)
   register   lookup_pipeline.tlb_array.pair0.way_clear\[0\]$_DFF_P_/D (abc counterexample)
   register   lookup_pipeline.tlb_array.pair0.way_clear\[1\]$_DFF_P_/D (abc counterexample)
   register   lookup_pipeline.tlb_array.pair1.way_clear\[0\]$_DFF_P_/D (simulation, vector 332)
   register   lookup_pipeline.tlb_array.pair1.way_clear\[1\]$_DFF_P_/D (abc counterexample)
   register   maintenance.scope_kind\[1\]$_SDFFE_PP0P_/D (simulation, vector 45)
   register   maintenance.scope_kind\[2\]$_SDFFE_PP1P_/D (simulation, vector 45)
   register   walker.sweep_mark$_SDFF_PP0_/D (simulation, vector 130)

The cut was proved at 512 of 529 candidate matches, and the patch is 198 cells (16 inverters for inverted matches), 198 nets, 19 reconnections and 80 removed cells: 32 in the lookup pipeline, 21 in the AHB slave, 16 in the walker, 5 in the command crossing, 4 in the maintenance unit and 2 repair buffers. The self-proof of the patched netlist ended ``0 sat, 12695 unsat, and 0 undecided``. The run took 13 s. ``make r1-patch-cases`` failed both spoiled inputs as it must:

.. code-block:: text

   FAIL: netlists do not correspond: register ahb_slave.write_stage$_SDFF_PN0_ of r1 is missing from the ECO netlist; register ahb_slave.write_phase$_SDFF_PN0_ of the ECO netlist is missing from r1
   FAIL: self-proof failed: 1 of 12695 compare points of the patched netlist differ from r1's and 0 are undecided, the first being walker.sweep_mark$_SDFF_PP0_/D

Layout
------

``eco/r1_apply.tcl`` placed the 198 cells with every start cell locked (largest displacement 14.1 um, no start cell moved) and left 478 nets to be routed again. The detailed route stopped twice on DRT-1231 at pins of untouched nets, ``ahb_slave.request_word\[239\]$_SDFFE_PN0P_/SE`` and then ``walker.misses.page\[339\]$_DFFE_PP_/D``, and routed at its third attempt with 0 violations, each attempt having the nets near the pins before it routed again. The same pin of the walker had stopped an earlier trial of a smaller patch.

The first electrical step set every start cell ``dont_touch`` and stopped on RSZ-3006: the resizer cannot buffer in front of a ``dont_touch`` pin, here ``walker.sweep_mark``'s D. The second let the start cells be resized but locked them in place, and stopped on one overlap in ``check_placement``, since it checked a resized cell only against the placed cells of its row and not against the clock buffers, whose status is FIRM. The third checks against every start cell and is the one committed. It also repairs setup, which the extracted wires of the patch's route showed missed:

.. list-table::
   :header-rows: 1

   * - Step on the extracted wires
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
     - Pins over 320 ps of slew
   * - after the patch's route
     - -9.0 / +201.9 / +263.9
     - +11.7 / +14.0 / +5.8
     - 16 (worst 479.4 ps at SS, the patch net into ``walker.sweep_mark``)
   * - slew repaired (15 buffers on 7 nets, 2 cells resized)
     - -9.0 / +201.9 / +263.9
     - +11.7 / +14.0 / +5.8
     - 0, none over 288 ps
   * - setup repaired with a 20 ps margin (1 buffer, 36 cells resized, 34 of them to another flavour)
     - +36.5 / +201.9 / +263.9
     - +11.7 / +14.0 / +5.8
     - 0
   * - hold repaired with a 10 ps margin (4 buffers)
     - +36.5 / +201.9 / +263.9
     - +11.7 / +14.0 / +10.0
     - 0
   * - final, after the step's route (first attempt, 0 violations) and fill
     - +40.2 / +201.8 / +263.8
     - +11.7 / +14.0 / +8.1
     - 0, none over 288 ps

The missed setup was on the way clears: ``command_crossing.command_last[14]`` through the existing range compare and the patch into ``lookup_pipeline.tlb_array.pair1.way_clear[0]``, where the patch inverter ``r1_patch_4`` drove 19.1 fF with a slew of 179.5 ps. 29 start cells were resized, one of which got its old master back for want of room, and no start cell moved. The step from extraction to GDS took 15 minutes.

Sign-off
--------

``make r1-signoff R1_SIGNOFF_ARGS=--record THREADS=10`` wrote the views and ran::

    SIGNOFF PASS delphinium_mmu_r1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote r1's rows of ``runs/signoff.csv``. Among its items: ``frozen`` passed with the figures below, ``equiv`` proved the final netlist against r1's synthesis, ``rtl`` compared it with the RTL (29 of 34,070 points on 20,000 random cycles, as its note says), ``gatesim`` passed 24 of 24 items on r1's synthesis and final netlist, and ``drc`` and ``lvs`` were clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - r1 (run 043)
     - ECO (runs 030 and 042)
   * - Setup, mode ``func``, SS / TT / FF
     - +40.2 / +200.2 / +263.5 ps
     - +45.7 / +205.1 / +265.6 ps
   * - Hold, SS / TT / FF
     - +11.7 / +14.0 / +8.1 ps
     - +11.7 / +14.0 / +8.1 ps
   * - Clock slew at TT
     - 55.3 ps
     - 55.3 ps
   * - Placed cells
     - 60,097
     - 59,958
   * - Power, workload
     - 95.1 mW
     - 95.1 mW
   * - IR drop
     - 1.28%
     - 1.28%
   * - ``frozen``: cells added, removed, resized, moved
     - 219, 80, 28, 0
     -
   * - ``frozen``: nets rerouted
     - 1,036
     -

The worst paths of both modes at SS, TT and FF are in ``runs/043_paths_r1.rst`` (``make paths FLOW=build/r1 KIT=build/kit_eco``). The worst setup path at SS runs from the reset synchronizer to the walker's clock-gate enable, as in the ECO. ``runs/043_routed_r1.png`` (``make r1-picture``) shows the patch's cells in red and its nets in orange, over the macros and the placed cells: the AHB slave's and the command crossing's part near the west pins, and the way clears and the range compare along the TLB arrays.

Own checks
----------

``make r1-checks`` within ``make r1-signoff``:

.. code-block:: text

   pass scan shift: 24 chains of 447 to 448 flops, 10751 flops in all, a random pattern of 928 bits through each
   pass skew at the slow corner
   pass skew at the fast corner
   pass SLVT share
   pass idle power
   pass utilization
   pass no banned master among 514374 instances
   pass all 10962 registers and 17 macros of the frozen design are in 8_final.odb under their names

Skew was 59.8 ps at SS and 56.4 ps at FF, with the earliest macro clock pin 0.5 ps late at SS and 1.2 ps early at FF. SLVT share 0.53% (314 of 59,728 logic cells). Idle power 8.8% of full load, extracted with ``build/kit_eco/rcx_patterns.rules``. The names check read the ECO level's final database as its start (``FROZEN=build/eco``), so "the frozen design" in its line is the ECO level here. ``make r1-signoff`` took 33 min 19 s, views included, and its log holds no error line of make.

Not done here
-------------

The run was not one command from a clean checkout: the layout was restarted twice at the electrical step (above), and its stages were split into the patch's route and the finish so that the restart did not route the patch again. Release 1.3 builds every level in one ``make signoff``. The ECO level itself was not rebuilt in this run.
