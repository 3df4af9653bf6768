Runs 047 to 049: the mend on the ECO, the compact derivative and revision r1
============================================================================

These runs built the three remaining levels with the mend of ``eco/fix_rtl.patch``, each as a functional ECO of its start's final database, and judged each with ``signoff run --record``. The starts were run 045's final databases of the ECO (``build/eco``) and of the derivative (``build/compact``), copied into the session's build folder, so every make command took them with ``-o`` as they stood. Run 047 is the mended ECO (``make fix-eco-views THREADS=5``, then ``make eco-signoff THREADS=4 ECO_SIGNOFF_ARGS=--record``), run 049 is r1 with its own patches and the mend (``make r1-views THREADS=5``, then ``make r1-signoff THREADS=4 R1_SIGNOFF_ARGS=--record``), and run 048 is the mended derivative (``make fix-compact-views THREADS=4``). The derivative's sign-off was run as ``compact-signoff`` runs it, ``signoff run signoff/delphinium_mmu_compact.toml -D compact=build/compact -D kit=build/kit_eco -D fix=build/fix/compact -j 4 --record``, because that rule would have rebuilt the derivative itself from synthesis. Its own checks were run as ``compact-checks`` runs them, but for the floorplan check (below). The three builds ran side by side on commit c866bb9 with the crossing check of this commit added, and nothing else ran beside them but that check's development on the mended frozen design.

Patches
-------

The mended ECO and derivative take the same patch as the frozen design (run 046), since their final netlists match r0's synthesis point for point::

    changed points: 28
    patch cells: 87
    reconnections: 28
    removed cells: 64
    self-proof over 12695 compare points: 0 sat, 12695 unsat, and 0 undecided

The derivative's netlist has 24 cloned clock gates more, so its proof has 12,719 compare points, all equal. r1's patch carries r1 and the mend together, 47 changed points, 304 patch cells, 47 reconnections and 150 removed gates, proved equal to r1's mended synthesis at all 12,695 points. Every patch routed at its first attempt, and so did every electrical step, with 0 violations.

Electrical step
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - After the patch's route, SS setup / FF hold
     - Repairs
     - Final, extracted, SS setup / FF hold
   * - ECO (047)
     - -2.0 / +6.9 ps, 13 pins over 320 ps of slew (worst ``fix_patch_53/A2``, 376.2 ps)
     - 6 slew buffers on 3 nets, 11 hold buffers, 1 start cell resized, none moved
     - +40.1 / +7.6 ps, no pin over 288 ps
   * - Derivative (048)
     - -32.5 / +1.6 ps, no pin over 320 ps of slew, 5 over 304 ps
     - 1 slew buffer, 3 setup buffers, 7 cells resized for setup, 6 of them start cells (1 given its old master back), none moved
     - +28.4 / +1.6 ps, no pin over 288 ps
   * - r1 (049)
     - -98.0 / +2.1 ps, 37 pins over 320 ps of slew (worst ``walker.queued_reserve[9]/D``, 461.5 ps)
     - 41 slew buffers on 17 nets, 4 setup buffers, 12 hold buffers, 6 start cells resized (2 given their old master back), none moved
     - +45.0 / +6.7 ps, 5 pins over 304 ps and none over 320 ps

Sign-off
--------

::

    SIGNOFF PASS delphinium_mmu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS delphinium_mmu_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS delphinium_mmu_r1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``lock`` passed in all three, as the working tree sits beside the locked limits. ``record`` wrote each level's 23 figures to ``runs/signoff.csv`` in place of those of the level without the mend.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO, release 1.2
     - ECO with the mend (047)
     - Derivative, release 1.2
     - Derivative with the mend (048)
     - r1 without the mend (043)
     - r1 with the mend (049)
   * - Setup, SS / TT / FF
     - +45.7 / +205.1 / +265.6 ps
     - +40.1 / +203.4 / +265.1 ps
     - +7.8 / +213.4 / +282.8 ps
     - +28.4 / +214.0 / +282.4 ps
     - +40.2 / +200.2 / +263.5 ps
     - +45.0 / +200.3 / +264.1 ps
   * - Hold, SS / TT / FF
     - +11.7 / +14.0 / +8.1 ps
     - +11.6 / +14.0 / +7.6 ps
     - +25.3 / +21.0 / +1.5 ps
     - +25.3 / +21.7 / +1.6 ps
     - +11.7 / +14.0 / +8.1 ps
     - +11.7 / +14.0 / +6.7 ps
   * - ``frozen``: added / removed / resized / moved, nets rerouted
     - 
     - 104 / 64 / 1 / 0, 335
     - 
     - 92 / 64 / 5 / 0, 335
     - 219 / 80 / 28 / 0, 1,036
     - 362 / 150 / 4 / 0, 1,123
   * - Placed cells, utilization
     - 59,958, 59.3%
     - 59,998, 59.4%
     - 67,824, 69.1%
     - 67,852, 69.1%
     - 60,097, 59.4%
     - 60,170, 59.4%
   * - Clock slew at TT, power, IR drop
     - 55.3 ps, 95.1 mW, 1.28%
     - 55.3 ps, 95.1 mW, 1.28%
     - 56.1 ps, 95.9 mW, 1.57%
     - 56.1 ps, 95.9 mW, 1.57%
     - 55.3 ps, 95.1 mW, 1.28%
     - 55.3 ps, 95.2 mW, 1.28%

The derivative's setup at SS went from +7.8 ps (release 1.2) to -32.5 ps after the patch's route and to +28.4 ps after the electrical step. That step's setup repair ended with the walker's clock-gate enable (``walker.walker_gate.icg/ENA``) as its worst endpoint, the endpoint of release 1.2's worst path, after 3 buffers and 7 resized cells (4 upsized, 3 to another threshold voltage). On that path the first of the three hold buffers on the reset's trunk, ``hold18698``, now has the SLVT flavour (RVT in run 045), and ``rebuffer17493`` after them is a ``BUFx12f`` (``BUFx6f``), so the three hold buffers take 69.5 ps at SS against 80.9 ps in run 039. Which paths the patch's route had slowed was not read. The bench, coverage and mutants on each level's mended sources gave 16 of 16, lines 99.3%, branches 99.0%, and mutants 26 of 30 and 18 of 20, the survivors those of r0.

Own checks
----------

Every own check passed::

    ECO:        scan shift 24 chains; skew 59.1 ps at SS, 58.0 ps at FF, no macro clock pin early; crossing margin 911.1 / 983.5 ps;
                SLVT 0.47%; idle power 8.8%; utilization; no banned master among 514,672 instances; all 10,962 registers and 17 macros kept
    derivative: floorplan and scan 7 of 7; scan shift 24 chains; skew 63.1 ps at SS (macro clock pin 4.6 ps early), 58.7 ps at FF; crossing margin 854.6 / 948.8 ps;
                SLVT 0.28%; idle power 11.4%; no banned master among 361,913 instances
    r1:         scan shift 24 chains; skew 58.8 ps at SS, 58.6 ps at FF, no macro clock pin early; crossing margin 869.8 / 964.4 ps;
                SLVT 0.49%; idle power 8.8%; utilization; no banned master among 514,154 instances; all 10,962 registers and 17 macros of the ECO kept

The derivative's floorplan check reads its placed database, which the session's build folder did not hold, as only run 045's final databases had been copied. After the other checks, ``make compact-check-floorplan compact-check-floorplan-bad COMPACT_THREADS=8`` built the derivative through placement (``build/compact/5_place.odb``, equal byte for byte to run 045's) on commit 5d56ae6, and passed 7 of 7 items (placed utilization 63.8%, 24 chains of 447 to 448 flops), while its spoiled case failed on its outline, macros, pins, keep-outs and scan chains, as it must.

The crossing check is new in this commit (``tests/checks/crossing.tcl``). On the mended frozen design of run 046 it gave 910.2 ps at SS and 983.6 ps at FF, and with a 1,111 ps delay planted on the request's net into its synchronizer (``tests/cases/crossing_request_late.tcl``) it failed at both corners (-256.3 ps at SS, -182.9 ps at FF). Its worst bit is ``command_opcode[0]`` at every level but the derivative, where it is ``command_word[38]``, whose copy register is clocked 108.0 ps after the synchronizer at SS.

Not done
--------

- No ``make signoff`` ran. Each level was built and judged by its own rules, on starts copied from run 045 rather than built in the same command.
