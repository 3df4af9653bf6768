Run 029: ECO with an electrical step after the rounds
=====================================================

Run 028 failed sign-off on one scan input at 328.7 ps of slew at SS. This run traces that net, adds an electrical step after the ECO's last round (``eco/eco_electrical.tcl``), and builds the ECO with ``make eco`` from the committed scripts, with no command run by hand.

Trace of the failing net
------------------------

``command_crossing.command_vmid[15]$_DFFE_PP_/SI`` is the far load of net ``lookup_pipeline.tlb_array.pair0._4_``, a scan hop driven straight from the ``QN`` of ``lookup_pipeline.tlb_array.pair0.tag0_q[3]$_DFF_P_`` (``SDFHx1_ASAP7_75t_L`` at (59, 24) um) to the scan flop at (53, 110) um, with one other load, an ``INVx1`` beside the driver, and no buffer. Its wire was decoded in each database: 92.7 um (M3 77.1, M5 9.8, M4 5.8 um, 11 vias), the same in every stage. One OpenROAD session a stage at SS, on that stage's database and extracted wires (``report_net``, ``report_checks -through`` the pin), read this slew at the pin::

    frozen design, installed kit            278.9 ps
    banned cells replaced, updated kit      305.5 ps
    first route (eco_route)                 305.6 ps
    TT round, first pair (eco_typical)      305.6 ps
    FF round, first pair (eco_fast)         305.6 ps   net 21.2 fF, wire 20.0 fF
    TT round, second pair (eco_typical2)    328.7 ps   net 22.7 fF, wire 21.5 fF
    final (eco_fast2 and fill)              328.7 ps

The path at SS in the last stage::

    Fanout    Cap   Slew  Delay   Time   Description
                    18.0    0.0  565.7 ^ lookup_pipeline.tlb_array.pair0.tag0_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2   22.7  301.7  157.5  723.2 ^ lookup_pipeline.tlb_array.pair0.tag0_q[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                   328.7   49.9  773.1 ^ command_crossing.command_vmid[15]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)

The kit's capacitance rise took the hop from 278.9 to 305.5 ps, within 4.5% of the limit, and the rise from 305.6 to 328.7 ps came with no change to the net itself. The SPEF of ``eco_fast`` and ``eco_typical2`` give the cause: the hop's coupling to ``net7004``, the 18-load net of placement buffer ``place7004`` (``BUFx5``), which runs 80 um from the walker down to the TLB array beside it, went from none to 2.0 fF, and its wire capacitance from 20.0 to 21.5 fF. ``net7004`` kept its pins, but its wire changed in that stage (decoded from the databases of this run, which rebuilt both stages: 80.9 um on M3 and 77 vias in ``eco_fast``, 80.7 um on M3, a new M5 jog and 80 vias in ``eco_typical2``), while the hop's wire stayed the same point for point. Which step of that round moved it, the removal of wires near the pin named by the last route or the detailed router's own repair, was not traced. No hold buffer is on the hop, and no round placed a cell on it; the flow's reading (328.7 ps) equals sign-off's.

The 671 cells of release 1.0's FF round
---------------------------------------

In run 024's release build, the FF round's log says ``Inserted 13 hold buffers`` and its legalization moved 671 cells by 1,292.2 um in all. A comparison of every instance of ``eco_route.odb`` and ``eco_fast.odb`` of that build (name, master, location) gives 671 cells added, all ``BUFx2_ASAP7_75t_R``, none resized and no other cell moved. The 671 cells are the hold buffers themselves: ``RSZ-0032`` counts the places where a chain of delay buffers went in, and the legalizer moved each new buffer from the spot where the resizer put it, 1.9 um on average. The lock of unchanged cells in ``eco/eco_hold.tcl`` held. Each round now prints the count (``legalized:``), and this run's lines are below.

What ran
--------

Commit b5110e7 holds every script of this run; the fingerprint that ``make eco`` wrote (``build/eco/eco.sum``) matches its files. On the build folder of the previous runs, whose ``build/flow`` holds release 1.0's frozen database, ``make -o build/flow/8_final.odb eco THREADS=10`` rebuilt the ECO from the replacement of the banned cells to the GDS, from 08:20 to 09:40, with no command run by hand (``-o`` only keeps make from rebuilding the frozen database). A first start at 08:12 was stopped after 4 minutes to add the load split below. Before it, the electrical step was tried three times on a copy of run 028's ``eco_fast2`` database and wires, in a folder of its own (the trials quoted in ``doc/eco.rst``), and the last version was routed and extracted there. Then ``make -o build/flow/8_final.odb eco-signoff THREADS=10 ECO_SIGNOFF_ARGS=--record`` made the views, ran sign-off and the ECO's own checks (39 min 30 s), and ``make paths FLOW=build/eco KIT=build/kit_eco`` timed both modes at the three corners.

The commit after b5110e7 changes only the header comment of ``eco/eco_electrical.tcl``, to give the coupling figure as traced here; since the fingerprint reads the scripts' content, a build of that commit runs the ECO again from the replacement on.

Every detailed route of the run (the first route, four rounds and the electrical step) ended at its first attempt with 0 violations.

Flow record
-----------

From ``eco_hold.txt`` and ``logs/4_finish.log`` (setup and hold in ps). The first four rounds gave the figures of run 028 to the picosecond::

    TT round      routed 201.1 / -5.1; 9 leaves split; 176 hold buffers; repaired 201.1 / 10.0
                  legalized: 185 cells added, 0 resized; other cells moved: 0; nets rerouted: 379
    FF round      routed 265.2 / -8.1; 13 hold buffers; repaired 265.2 / 10.0
                  legalized: 541 cells added, 0 resized; other cells moved: 0; nets rerouted: 1082
    TT round 2    routed 204.4 / 14.0; 2 leaves split; 1 hold buffer; repaired 204.4 / 14.0
                  legalized: 3 cells added, 0 resized; other cells moved: 0; nets rerouted: 8
    FF round 2    routed 264.0 / 7.1; 33 hold buffers; repaired 264.0 / 10.0
                  legalized: 44 cells added, 0 resized; other cells moved: 0; nets rerouted: 88

The electrical step, three corners in one session, each line the worst slew at that corner (pin, limit, slew, slack in ps)::

    extracted
      slow    setup    44.2 ps  hold    11.7 ps
        worst slew: command_crossing.command_vmid[15]$_DFFE_PP_/SI  320.0  328.7   -8.7 (VIOLATED)
      typical setup   202.5 ps  hold    14.0 ps
        worst slew: lookup_pipeline.core[1].response._3752_/B  320.0  288.2   31.8 (MET)
      fast    setup   264.2 ps  hold     7.6 ps
        worst slew: lookup_pipeline.core[1].response._3752_/B  320.0  304.7   15.3 (MET)
      pins over 320 / 304 / 288 ps of slew at any corner: 1 / 15 / 105
    [INFO RSZ-0034] Found 19 slew violations.          (SS as the command scene)
    [INFO RSZ-0038] Inserted 34 buffers in 19 nets.
    [INFO RSZ-0034] Found 1 slew violations.           (TT, left)
    [INFO RSZ-0034] Found 1 slew violations.           (FF, left)
    load split: 18 loads of net13228 (BUFx16f_ASAP7_75t_R, 86 pins) moved to eco_load_split_1
    slew and capacitance repaired (changed nets estimated from placement)
      slow    setup    44.2 ps  hold    11.7 ps   worst slew 288.0 ps
      typical setup   202.5 ps  hold    -5.9 ps   worst slew 253.9 ps
      fast    setup   264.2 ps  hold   -28.7 ps   worst slew 258.0 ps
      pins over 320 / 304 / 288 ps of slew at any corner: 0 / 0 / 0
    [INFO RSZ-0032] Inserted 3 hold buffers.
    hold repaired
      slow    setup    44.2 ps  hold    11.7 ps
      typical setup   202.5 ps  hold    14.0 ps
      fast    setup   264.2 ps  hold    10.0 ps
    legalized: 42 cells added, 0 resized; other cells moved: 0
    nets rerouted: 67

Worst capacitance stayed at ``lookup_pipeline.core[1].response._3373_/Y``, 16.4 fF at SS against 23.0 fF, throughout; the log says "no limit on any pin" for fanout at each corner. The 42 cells are the 34 repeaters, the load-split buffer and 7 hold buffers in 3 places.

After the route, the finish extracted the design and read, with the constraints after the wires::

    ECO, updated kit, extracted
      slow    setup    45.7 ps  hold    11.7 ps   worst slew 288.0 ps (walker.walk_cache.replacement$_SDFF_PP0_/SI)
      typical setup   203.4 ps  hold    14.0 ps   worst slew 254.0 ps
      fast    setup   265.1 ps  hold     8.1 ps   worst slew 258.1 ps
      pins over 320 / 304 / 288 ps of slew at any corner: 0 / 0 / 0

The estimate of the changed nets and their extraction agree: the worst slews moved by 0.1 ps at most, hold at FF lost 1.9 ps in the route, and setup at SS gained 1.5 ps. The failing hop is now driven by a repeater, ``wire15348`` (``BUFx6f``), 22.8 ps of slew at its scan input at SS. In run 028 the finish had read 29.4 ps of setup at SS with the constraints before the wires, where sign-off read 44.2 ps; it now reads sign-off's figures.

Sign-off
--------

The first ``signoff run signoff/delphinium_mmu_eco.toml -j 10 --record``, inside ``make eco-signoff``, ended ``SIGNOFF FAIL delphinium_mmu_eco (not signed off): 28 passed; failed: electrical``, on one item only: ``pending/slew/*/SS: nothing fails under the pending row delphinium_mmu_eco:electrical:slew/*/SS: remove the row``. Every slew and capacitance item passed. The row was removed from ``signoff/pending``, which is now empty, and the same command in a run of its own (``--out build/signoff/eco2``) ended:

``SIGNOFF PASS delphinium_mmu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``.

- ``electrical``: no pin over its limit in either mode; worst slew 288.0 ps at SS (``walker.walk_cache.replacement$_SDFF_PP0_/SI``), 254.0 ps at TT, 258.1 ps at FF; worst capacitance 16.4 fF against 23.04 fF; "neither Liberty nor the SDC limits fanout".
- ``clocks``: clock slew at TT 55.3 ps (``walker.misses.requester[79]$_DFFE_PP_/CLK``), no pin of 10,754 over 60 ps.
- ``slack``: setup +45.7 / +205.1 / +265.6 ps at SS / TT / FF in mode ``func``, hold +11.7 / +14.0 / +8.1 ps in both modes; the lockup latch's hop in mode ``shift`` +4,765.4 ps setup at SS.
- ``frozen``: 1,818 cells added, 2,801 resized, none removed or moved, 7,073 nets rerouted, the 37 clock-tree changes under ``except``; ``equiv``: 10,758 registers, 286 outputs and 1,461 macro inputs proved.
- 59,958 cells placed, 59.3% utilization; routing, DRC and LVS clean; IR drop 1.28%; power 95.1 mW.
- ``--record`` wrote the ECO's row of ``runs/signoff.csv``: setup 45.704 ps, hold 8.088 ps, cell area 9,175.73 um2, power 95.1246 mW, wire length 644,198 um.

After the record was written, ``signoff run signoff/delphinium_mmu_eco.toml -j 10 --release`` on the same database, in a run of its own (``--out build/signoff/eco_release``), ended ``SIGNOFF PASS delphinium_mmu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with ``record`` passing 25 of 25 items. This is not a release: the build is not a clean one of a released commit.

On the same build folder, ``signoff run signoff/delphinium_mmu.toml -j 4 --record`` judged the frozen design in a run of its own: ``SIGNOFF PASS delphinium_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, and the frozen rows of ``runs/signoff.csv`` came out unchanged from run 024.

``make eco-checks`` passed every own check: scan shift through 24 chains, skew 58.7 ps at SS and 57.9 ps at FF (the earliest macro clock pin 2.2 ps after the flop mean at SS, 0.0 ps at FF), SLVT share 0.47% (280 of 59,589 logic cells), idle power 8.8% of full load, utilization, no withdrawn master among 514,783 instances, and all 10,962 registers and 17 macros under their names.

Picture
-------

``runs/029_routed_eco.png`` is the routed ECO of this run, drawn by ``flow/routed_picture.tcl`` (the command of ``make routed-picture``, run with ``FLOW_DIR=build/eco KIT_DIR=build/kit_eco`` under ``xvfb-run``) from ``build/eco/8_final.odb``.

Worst paths
-----------

``runs/029_paths_eco.rst`` holds the worst setup and hold path of each mode at SS, TT and FF and both hops of the scan lockup latch, from ``make paths`` on this database; each slack equals sign-off's. The worst setup path at SS (+45.7 ps) runs from ``lookup_pipeline.s5_miss`` to the enable of ``walker.tracker[6].walk.inferred_gate_3``, a tracker's clock gate. Three things limit it: the miss flag crosses from the lookup pipeline to the walker through two placement buffers, with 33.5 ps of wire into the second; an AND3, a NOR2 and an INVx1 in the walker each drive a few loads at 209 to 277 ps of slew; and the clock gate, which stands ahead of the leaves of its branch, is clocked 173.4 ps earlier than the flop that launches the flag (384.4 against 557.8 ps), less 16.0 ps of reconvergence pessimism, and asks 59.6 ps of setup. At TT and FF the worst setup is the descriptor channel's input budget, ``desc_req_ready`` to ``walker.descriptors.desc_req_addr[34]``. The worst hold is a scan hop at every corner: ``walker.misses.requester[134]`` to ``requester[188]/SI`` at SS and TT (+11.7 and +14.0 ps), and ``walker.match_leader[3]`` to ``lookup_pipeline.s5_perm_entry[12]/SI`` at FF (+8.1 ps). The lockup hops at SS: +4,765.4 ps setup and +144.9 ps hold into the latch, +5,108.0 and +4,693.7 ps out of it.

Not done, and weak points
-------------------------

- No clean ``make signoff`` of a released commit has given both levels' verdicts under ``--release``; release 1.1 has not been made. CI on a clean clone of 827db0a ended "9 passed, 0 failed" in 16 min 18 s at 4 threads.
- The margin of 10% rests on one measured rise (7.6%); the ECO's other reroutes were not sampled for such rises.
- The hold rounds still time new hold buffers with no wire (EST-0027); the electrical step reads them extracted afterwards.
- ``repair_design`` found the ``BUFx16f`` net at TT and FF and made no move on it; the load split mends it, but why ``repair_design`` left it was not traced.
- The electrical step's trials gave 34 repeaters at 10 threads and 28 at 4 threads on the same input (the 4-thread trial read the updated kit while ``make`` rewrote it), so its result is tied to the pinned thread count.
