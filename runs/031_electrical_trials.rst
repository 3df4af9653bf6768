Run 031: the ECO's electrical step at 4 threads, and why repair_design left a buffer's net
=========================================================================================

Three questions that run 029 left open, answered on run 029's own databases while the release run (run 030) built in a folder of its own. Neither changes a script of the flow or of the ECO.

What ran
--------

Both trials read a copy of run 029's ``eco_fast2.odb`` and ``eco_fast2.spef`` (the database and extracted wires after the ECO's last hold round, the input of the electrical step), in a folder of their own, with run 029's updated kit, from a checkout of commit 47085c4:

1. ``ECO_FROM=eco_fast2 ECO_TO=electrical_t4 openroad -threads 4 eco/eco_electrical.tcl``, the electrical step as ``make eco`` runs it, at 4 threads instead of 10. It ends with the global route of the changed nets.
2. ``TRACE_STAGE=eco_fast2 TRACE_NET=net13228 openroad -threads 1 eco/trace_net.tcl``, a new script that reads one net from the placement estimate and then from the extracted wires, at SS, TT and FF.
3. ``eco/slew_dump.tcl`` (2 threads) on three stages of run 029, each with its own extracted wires, loaded as sign-off reads them: ``eco_route`` (the first route after the replacement), ``eco_fast2`` (after the four hold rounds) and ``8_final`` (after the electrical step, its route and the fill). It lists every pin over 150 ps of slew at SS, TT and FF with its net. ``eco/slew_shift.py`` then compares two stages at the pins whose own net kept its wire (the same resistors in both SPEF files).

The electrical step at 4 threads
--------------------------------

Run 029's record listed two trials of the electrical step that gave 34 repeaters at 10 threads and 28 at 4; the 4-thread trial read the updated kit while ``make`` rewrote it. This trial's log equals run 029's log of the same step (``build/eco/logs/eco_electrical.log``, 10 threads) line for line, but for the line that states the thread count: the same figures before and after each repair, ``Inserted 34 buffers in 19 nets``, the same load split of ``net13228``, ``Inserted 3 hold buffers``, ``legalized: 42 cells added, 0 resized; other cells moved: 0``, and the same global route. On the same input and a kit that nothing rewrote, the step gives the same result at 4 and at 10 threads. That the rewritten kit made the earlier difference is likely but was not shown; the earlier trial cannot be repeated as it ran.

Why repair_design left net13228
-------------------------------

In run 029, ``repair_design`` with TT and then FF as the command scene each reported ``Found 1 slew violations`` and repaired one net with no buffer and no resize. The net is ``net13228``, driven by ``wire13230`` (``BUFx16f_ASAP7_75t_R``, a repeater of the frozen flow), whose far loads the electrical step then moved to ``eco_load_split_1``. The trace (lines of ``eco/trace_net.tcl``)::

    net net13228: driver wire13230 (BUFx16f_ASAP7_75t_R), 86 pins, bounding box 29.4 x 5.1 um
    [INFO GRT-0240] Net net13228 detailed route wire length: 96.95um
            Layer M2   : 31.45um
            Layer M3   : 45.83um
            Layer M4   : 18.42um
            Layer M5   :  1.24um
    placement estimate: worst load lookup_pipeline.core[1].response._3752_/B
      slow    wire capacitance  20.60 fF  load slew  126.3 ps
      typical wire capacitance  20.60 fF  load slew  114.0 ps
      fast    wire capacitance  20.60 fF  load slew  114.0 ps
    extracted wires: worst load lookup_pipeline.core[1].response._3752_/B
      slow    wire capacitance  20.33 fF  load slew  285.3 ps
      typical wire capacitance  20.33 fF  load slew  288.2 ps
      fast    wire capacitance  20.33 fF  load slew  304.7 ps
    extracted resistors: 255, 8155 ohm in all, 3387 ohm from wire13230/Y to lookup_pipeline.core[1].response._3752_/B
    driver to worst load: 29.6 um apart, 958 ohm of straight wire at the estimate's 32.3 ohm per um

The estimate and the extracted wires give the net the same wire capacitance (20.6 and 20.3 fF), but the routed net reaches its 85 loads, packed in a box of 29.4 x 5.1 um, with 97 um of wire on four layers and 255 resistors of the extraction. Between the driver and the worst load they put 3.39 kOhm, 3.5 times a straight wire at the estimate's rate of 32.3 Ohm per um. The estimate has no vias and draws each load as a branch of a Steiner tree, and it reads the far load at 114 to 126 ps; the extracted wires read it at 285 to 305 ps.

The timing that ``repair_design`` counts violations on reads the extracted wires (the electrical step reads them after the estimate, so they stand for every net that the step does not change), which is why it found the net. It then repaired the net with nothing added, which fits a buffering that works from the estimate's wire values, where the net is 2.5 times inside its limit. OpenROAD's source is not on this machine and was not read, so that the buffering works from the estimate is inferred from these figures and from the estimate's reading of the net, not shown from the code.

What follows for the flow: ``repair_design`` on extracted wires does not mend a net whose slew comes from its routed resistance rather than from its length or load, so the electrical step's load split (the last step of its slew repair) is what mends such a net, and it must stay. Only one net in run 029 was of this kind.

How far a rerouted neighbour moves a pin's slew
-----------------------------------------------

``doc/eco.rst`` derived the electrical step's 10% margin from one measured rise, run 028's scan hop (+7.6% at SS from a rerouted neighbour). ``eco/slew_shift.py`` measures it at every pin at 200 ps or more whose own net kept its wire, so that only its neighbours and its driver's input changed.

Across the four hold rounds (``eco_route`` to ``eco_fast2``)::

    corner     pins   rose   fell   median      99%  largest   >5%  >7.6%  >10%
    slow       4056   1351   1108   +0.00%   +1.11%  +12.71%     9      6     6
    typical     727    219    225   +0.00%   +0.50%   +8.01%     1      1     0
    fast        622    197    195   +0.00%   +0.48%   +0.53%     0      0     0
    largest rises
      slow     lookup_pipeline.core[3].request.entry_valid[1]$_SDFF_PP0_/SI (lookup_pipeline.core[1].request._0_): 262.8 -> 296.2 ps, +12.71%
      slow     lookup_pipeline.core[1].request._481_/A1 (lookup_pipeline.core[1].request._0_): 247.3 -> 276.6 ps, +11.85%
      typical  command_crossing.command_vmid[15]$_DFFE_PP_/SI (lookup_pipeline.tlb_array.pair0._4_): 221.1 -> 238.8 ps, +8.01%

Across the electrical step, its route and the fill (``eco_fast2`` to ``8_final``)::

    corner     pins   rose   fell   median      99%  largest   >5%  >7.6%  >10%
    slow       4008    602    784   +0.00%   +0.79%  +14.70%     9      9     9
    typical     722    107    123   +0.00%   +0.21%   +0.64%     0      0     0
    fast        634     88     93   +0.00%   +0.21%   +0.63%     0      0     0
    largest rises
      slow     walker.misses._21476_/A1 (walker.misses._15301_): 204.8 -> 234.9 ps, +14.70%

In both comparisons no pin rose from under 150 ps to 200 ps or more on a net that kept its wire. The largest rises sit on two nets, each a flop's ``QN`` driving a few loads:

- ``walker.misses._15301_`` (``page[25]`` to four loads): its wire capacitance went from 13.0 to 15.4 fF between ``eco_fast2`` and ``8_final``. It gained 4.1 fF of coupling to ``net15321``, a net that the electrical step made (the wire from its new repeater ``wire15323``, ``BUFx4f``, to ``walker.misses._20609_/B1``; the net is not in ``eco_fast2``), and lost 1.6 fF to ``walker.misses._423_``, the net that the repeater split.
- ``lookup_pipeline.core[1].request._0_`` (``write_pointer`` to its loads, the scan hop among them): its wire capacitance went from 14.9 to 17.1 fF in the hold rounds, with 2.9 fF more coupling. Which round and which neighbour were not traced.

So a neighbour's new wire moved a pin's slew by up to 14.7% at SS in run 029, twice the rise on which the 10% margin was derived. At 99% of the pins the move was 1.1% or less. Both large rises were on pins far under the limit (205 and 263 ps before), and no pin of run 029 ended over 288 ps. A pin left at 288 ps by the electrical step with such a neighbour would reach about 330 ps, over the limit: the margin does not cover the largest rise measured, and sign-off's reading of the final wires stays the judge. ``doc/eco.rst`` takes these figures.
