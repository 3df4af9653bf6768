Delphinium-MMU integration notes
================================

Delphinium-MMU is delivered to the cluster as one hard block, ``delphinium_mmu``, built flat on ASAP7 with its 17 SRAM macros inside. The level above places it as a macro, connects its four port groups, two clocks, two resets and two supplies, and times it through the Liberty views described below. The behaviour at the ports is specified in interface.rst, and the internal structure in plan.rst and floorplan.rst.

Figures of both levels come from run 030 (``runs/030_release.rst``), the release run of release 1.1 (commit 47085c4), which rebuilt both from a clean checkout with one ``make signoff`` and judged each under ``--release``: the frozen design, whose final database is release 1.0's byte for byte (run 024), and its ECO for the updated kit, whose DEF, netlist and extracted wires equal run 029's. Run 042, the release run of release 1.2 (commit 301526b), rebuilt both levels with the same DEF, netlist, extracted wires and sign-off figures, and built the compact derivative beside them (section `Compact derivative`_). Every timing and power figure rests on the typical-only macro models and is therefore an estimate (see `Macro models`_).

Outline and pins
----------------

The block is a rectangle of 220.32 x 165.24 um, exactly 4:3, with its origin at the lower left corner. The core spans (2.16, 1.62) to (218.16, 163.62) um and holds the rows and every macro. The margin outside it carries only the pins.

The abstract covers the whole outline with obstructions on M1 to M9, so no wire of the level above crosses the block. Signal pins lie on the die edge, 0.024 um wide and 0.192 um deep, centred on tracks with an offset of 0.012 um and a pitch of 0.048 um from the origin. The block is therefore placed with its origin on the 0.048 um grid of the level above, which keeps every pin on a track.

The sides follow the cluster. The core ports face the cores on the south edge, the descriptor channel faces the cluster cache on the north edge, and the AHB port, the clocks and the resets face the fabric on the west edge. The scan ports are on the east edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pins
     - Pin centres (um)
     - Step (um)
   * - South
     - ``core0_*`` to ``core3_*``
     - M5
     - 452
     - x 4.572 to 215.772
     - 0.432 to 0.480, 0.468 on average
   * - North
     - ``desc_*``
     - M5
     - 120
     - x 85.740 to 131.004, over the walk-cache pair
     - 0.336 to 0.384, 0.380 on average
   * - West
     - ``ahb_*``, ``hclk``, ``clk``, ``rst_n``
     - M4
     - 90
     - y 74.076 to 91.164, around the middle of the edge
     - 0.192
   * - East
     - ``scan_en``, ``scan_in``, ``scan_out``
     - M4
     - 49
     - y 78.012 to 87.228, around the middle of the edge
     - 0.192

The centres are those that ``flow/pins.tcl`` places on the current outline. Within an edge the ports follow ``flow/pin_order.cfg``, from west to east on the south and north edges and from south to north on the west and east edges, and every bus runs from bit 0 upwards. The south edge starts with core 0 at the west end, and each core's group runs ``req_valid``, ``req_ready``, ``req_id``, ``req_ipa``, ``req_vmid``, ``req_plane``, ``req_access``, ``rsp_valid``, ``rsp_ready``, ``rsp_id``, ``rsp_pa``, ``rsp_attr``, ``rsp_perm`` and ``rsp_fault``. The north edge runs ``desc_req_valid``, ``desc_req_ready``, ``desc_req_id``, ``desc_req_addr``, ``desc_rsp_valid``, ``desc_rsp_ready``, ``desc_rsp_id``, ``desc_rsp_error`` and ``desc_rsp_data``. The west edge runs the AHB inputs (``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hready``, ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hresetn``), then ``hclk``, ``clk`` and ``rst_n``, then the AHB outputs (``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period in mode ``func``
     - Uncertainty, setup and hold
     - Registers
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 30 and 8 ps
     - every unit but the AHB slave
   * - ``hclk``
     - 2.222 ns (450 MHz), asynchronous to ``clk``
     - 50 and 8 ps
     - ``ahb_slave`` and its side of ``command_crossing``

Each clock enters at its west pin and is distributed by the block's own tree. Coarse clock gates sit high in the tree and close when a unit is idle. In mode ``shift`` both clocks come from the tester at 10 ns, in phase.

The latency below counts from a rising clock edge at the block's pin to the register clock pins, without the on-chip variation derates, as the Liberty views carry it. The mean is taken over every flop, macros and clock gates aside, and is the point from which the port budgets count. The earliest and latest arrivals are those of the early and late analysis over every register clock pin. Each Liberty session of ``make views`` prints these figures in its log.

.. list-table:: Clock latency of the frozen design (run 030, as run 024)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Earliest
     - Latest
   * - ``clk``
     - SS
     - 457.3 ps
     - 428.4 ps
     - 493.9 ps
   * - ``clk``
     - TT
     - 350.7 ps
     - 325.4 ps
     - 387.4 ps
   * - ``clk``
     - FF
     - 289.2 ps
     - 266.1 ps
     - 326.4 ps
   * - ``hclk``
     - SS
     - 175.7 ps
     - 163.3 ps
     - 206.7 ps
   * - ``hclk``
     - TT
     - 135.0 ps
     - 125.0 ps
     - 163.7 ps
   * - ``hclk``
     - FF
     - 112.2 ps
     - 103.3 ps
     - 139.5 ps

.. list-table:: Clock latency of the ECO (run 030)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Earliest
     - Latest
   * - ``clk``
     - SS
     - 469.3 ps
     - 437.0 ps
     - 516.4 ps
   * - ``clk``
     - TT
     - 360.1 ps
     - 331.7 ps
     - 404.3 ps
   * - ``clk``
     - FF
     - 297.1 ps
     - 271.3 ps
     - 340.7 ps
   * - ``hclk``
     - SS
     - 179.5 ps
     - 165.5 ps
     - 201.2 ps
   * - ``hclk``
     - TT
     - 137.7 ps
     - 126.7 ps
     - 154.9 ps
   * - ``hclk``
     - FF
     - 114.3 ps
     - 104.7 ps
     - 129.2 ps

The ECO's wires carry the updated kit's higher capacitance, and its TT round moved the slowest clock sinks to new buffers, so its mean ``clk`` latency is 12.0 ps longer than the frozen design's at SS, 9.4 ps at TT and 7.9 ps at FF, and its latest ``clk`` arrival 22.5 ps later at SS; the mean ``hclk`` latency is 3.8 ps longer at SS. A level above that times the ECO's views balances its tree to these.

The port budgets count from the mean arrival, so the level above balances its tree to it. The block's ``clk`` pin receives the edge earlier than the port registers of the cores that face it, by the block's mean latency less the latency of those registers. Sign-off times the block with the constraints' BUFx4_ASAP7_75t_R driving each clock pin, so its latencies hold the delay of that driver as well. The latest ``hclk`` arrival is the lockup latch ``scan_lockup_0``, which opens on the falling edge.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Assertion
     - Release
   * - ``rst_n``
     - core, ``clk``
     - active low, asynchronous, with or without ``clk`` running
     - through ``reset_sync``, two flops on ``clk``, so ``clk`` must run
   * - ``ahb_hresetn``
     - fabric, ``hclk``
     - active low, on an ``hclk`` edge as AMBA requires
     - on an ``hclk`` edge

``rst_n`` reaches only the asynchronous clear of the two ``reset_sync`` flops, whose output is the synchronous reset of the core domain. ``ahb_hresetn`` is timed as an AHB input and used directly as a synchronous reset. Either domain can be reset while the other runs.

A reset of the core domain alone empties the skid buffers, the lookup pipeline, the response queues and the walker, and drops every request and response in flight. ``coreN_req_ready`` and ``coreN_rsp_valid`` fall as soon as ``rst_n`` is asserted, and ``desc_req_valid`` and ``desc_rsp_ready`` at the first ``clk`` edge of the reset. The VMID match array is cleared, so software must commit every realm context again, while the context words themselves are kept. After the release the block clears the valid bit of every TLB, permission-cache and walk-cache entry, which takes at most 540 ``clk`` cycles, before it raises ``coreN_req_ready`` and ``desc_rsp_ready``. On the AHB side, a command in progress ends with ``STATUS.error`` and busy cleared, ``STATUS`` bit 2 reads 1 within three ``hclk`` cycles, and every ``COMMAND`` write is refused with ERROR until the clear has ended. The AHB side sees a core reset from its first rising ``clk`` edge. While ``clk`` is stopped, ``STATUS`` bit 2 reads 0, ``COMMAND`` writes are accepted, and a command in progress stays busy. The cluster cache's end of the descriptor channel must be reset together with ``rst_n``, because the block expects no descriptor response across a core reset.

A reset of the fabric domain alone returns every AHB register to its reset value and leaves the core domain translating. A command in progress is abandoned. A commit that has not yet written its slot is dropped, and an invalidation stops at the set it has reached, with the sets before it cleared. ``ahb_hreadyout`` is high during the reset, and a transfer in the first ``hclk`` cycle after the release is taken. A command written right after the release waits with busy set until the fourth rising ``hclk`` edge after the reset, when the crossing has settled.

Port timing
-----------

Every input is captured by a register beside its pin, and every output is driven by a register, with two exceptions. ``coreN_rsp_ready`` and ``desc_req_ready`` drive the load enables of the output registers that they release, and ``coreN_req_ready`` and ``coreN_rsp_valid`` are ANDed with the synchronized core reset. The delays below are those of ``flow/constraints/func.sdc``, ``shift.sdc`` and ``common.sdc``, and sign-off holds them to the limits in ``signoff/delphinium_mmu.limits.toml`` and ``signoff/delphinium_mmu.toml``. Each counts from the mean arrival of its clock at the block's registers, and the time left inside the block is the period less the external delay and the setup uncertainty.

.. list-table:: Mode ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
     - Inside the block
     - Load
   * - ``coreN_*``
     - ``clk``
     - 440 and 0 ps
     - 440 and 0 ps
     - 641 ps
     - 4 fF
   * - ``desc_*``
     - ``clk``
     - 560 and 0 ps
     - 560 and 0 ps
     - 521 ps
     - 8 fF
   * - ``ahb_*``, ``ahb_hresetn`` included
     - ``hclk``
     - 1000 and 0 ps
     - 1000 and 0 ps
     - 1172 ps
     - 8 fF
   * - ``scan_in[0]``
     - ``hclk``
     - 555 and 0 ps
     -
     -
     -
   * - ``scan_in[23:1]``, ``scan_en``
     - ``clk``
     - 555 and 0 ps
     -
     -
     -
   * - ``scan_out``
     - ``clk``
     -
     - 555 and 0 ps
     -
     - 4 fF

The scan ports are idle in mode ``func``, so they are given half the ``clk`` period outside the block. In mode ``shift`` every data and scan port has 4000 ps of input or output delay, and 0 ps as its minimum, against ``clk`` (the AHB ports against ``hclk``), which leaves 6 ns of the 10 ns period inside the block. The constraints drive every input with BUFx4_ASAP7_75t_R. ``scan_in[0]`` counts from ``hclk`` because chain 0 begins with the fabric-domain flops.

``rst_n`` has an input delay of 0 ps against ``clk`` and a path of at most 1111 ps, without clock latency, to the ``reset_sync`` flops and through their clear to ``coreN_req_ready`` and ``coreN_rsp_valid``. It has no hold or removal check, since its release is synchronized inside. Paths between ``clk`` and ``hclk`` pass only through the command crossing's synchronizers and its qualified payload registers. They are bounded to 1111 ps without clock latency and have no hold check, so the level above can run the two clocks with any phase.

Supplies and IR drop
--------------------

The block has one power net, ``VDD``, and one ground net, ``VSS``, with nominal supplies of 0.63 V at SS, 0.7 V at TT and 0.77 V at FF. Both have their pins on M9, as vertical straps 1.6 um wide over the full core height, 20 for each net. Each ``VSS`` strap has a ``VDD`` strap 2.0 um to its east, and the pairs repeat every 10.8 um from x = 3.36 um. The abstract obstructs M9 over the whole outline, so the level above feeds the straps from above, through V9 and its pad layer, and cannot run its own M9 across the block.

The specification allows a static drop of 2.5% on each rail, with 3 mW for each 256x64 and 64x256 macro and 1.5 mW for each 128x64 macro. Sign-off of the block alone applies an ideal supply to every M9 strap, so its figure is the drop inside the block only. The drop of the chip's grid from the bumps to the block's straps adds to it, and the level above gets the rest of the 2.5%.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop inside the block (run 030, both levels)
     - Left to the level above
   * - ``VDD``
     - 1.14% (7.95 mV at 0.7 V)
     - 1.36%
   * - ``VSS``
     - 1.28% (8.97 mV at 0.7 V)
     - 1.22%

The block's figure holds only where the level above supplies every strap. A grid that feeds fewer points adds lateral drop on M9 inside the block, which sign-off of the block does not see. Sign-off estimates the power of the testbench workload at 94.8 mW, 83.5 mW of it in the macros, and at 95.1 mW for the ECO (run 030).

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``scan_en``
     - High selects the scan input of every flop and holds every clock gate open. Must be low in functional operation, which mode ``func`` assumes by case analysis.
   * - ``scan_in[23:0]``
     - Chain inputs, bit i feeding chain i
   * - ``scan_out[23:0]``
     - Chain outputs, bit i coming from chain i

Every flop but the two ``reset_sync`` flops is in one of the 24 chains, and the macros are not scanned. In run 030 the chains hold 10,751 flops, 448 in chains 0 to 22 and 447 in chain 23. Chain 0 begins with the 405 flops of the fabric domain and passes to core-domain flops through the lockup latch ``scan_lockup_0``, which is the only crossing between the clocks in any chain. The kit's scan flops have only an inverted output, so the data is inverted at every flop, and a chain with an odd number of flops returns its input inverted (chain 23).

Shifting runs both clocks from the tester at 100 MHz, in phase, with ``scan_en`` high. The shift simulation of the project (``make check-scan``) holds ``rst_n`` and ``ahb_hresetn`` high, drives no other input, and passes a random pattern through every chain of the netlist, which it did in run 030 for both levels. Mode ``shift`` removes the hold checks from ``hclk`` to the functional inputs of ``clk`` registers, because shifting captures only at the scan inputs. The one chain that crosses does so through the lockup latch, and both of its hops are timed (run 030, frozen design at SS: +4,790.8 ps setup and +124.9 ps hold into the latch, +5,077.6 ps setup and +4,721.6 ps hold out of it, ``runs/030_paths.rst``; ECO at SS: +4,765.4 ps and +144.9 ps into the latch, +5,108.0 ps and +4,693.7 ps out of it, ``runs/030_paths_eco.rst``). The flops are ordered by location when the chains are stitched after placement, so the order is that of the delivered netlist, and the chain trace of ``make check-scan`` (``chains.txt``) lists it. No capture mode is constrained, and no test patterns are delivered.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views`` from the final database, GDS, netlist and SPEF that ``make finish`` leaves in ``build/flow``, and builds nothing before them. ``make views FLOW=FOLDER`` does the same from the final files of another folder, such as the ECO's, with ``KIT`` naming the kit that the folder was built with. Run 030, the release run of release 1.1, built the views below from its final database in ``build/flow/views`` (``make views``, within ``make signoff``), and the same set from its ECO database in ``build/eco/views`` (``make eco-views``): ``delphinium_mmu.gds``, ``delphinium_mmu.lef``, ``delphinium_mmu.v``, ``delphinium_mmu_slow.lib``, ``delphinium_mmu_typical.lib``, ``delphinium_mmu_fast.lib``, ``delphinium_mmu_slow.spef``, ``delphinium_mmu_typical.spef``, ``delphinium_mmu_fast.spef``, ``delphinium_mmu_func.sdc`` and ``delphinium_mmu_shift.sdc`` in each folder. No views are committed; ``make views`` and ``make eco-views`` build them from a checkout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``delphinium_mmu.gds``
     - The final layout, streamed from the final DEF with the kit's cell layouts. The 17 macro cells are empty.
   * - Abstract
     - ``delphinium_mmu.lef``
     - Outline, signal and supply pins, and obstructions over the outline on M1 to M9
   * - Liberty
     - ``delphinium_mmu_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model of mode ``func`` at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C)
   * - Netlist
     - ``delphinium_mmu.v``
     - Routed netlist without fill and tap cells and without supply connections
   * - Parasitics
     - ``delphinium_mmu_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Extraction of the final layout. ASAP7 has one set of extraction rules, so the three files hold the same extraction.
   * - Constraints
     - ``delphinium_mmu_func.sdc``, ``delphinium_mmu_shift.sdc``
     - The constraints of each mode as the timer holds them, written out in full

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session of its own with only that corner's cells and parasitics loaded. With several corners loaded, the fast view would get the slow corner's clock-to-output delays. The session reads the constraints of mode ``func`` without their driving cells and loads, because the level above drives and loads the ports itself, and the model would otherwise add the driving cell of the clock pin to every arc and the constraints' load to every output table. The model carries no on-chip variation derate, so its arcs are nominal at their corner and the level above derates them as it derates its own cells. Its arcs include the clock latency inside the block. Timing between the block's own registers is not in the model and is judged by the block's sign-off.

The constraints of each mode are read with the slow and fast corners and their parasitics loaded, so that each input and output delay names as its reference pin the register nearest the mean clock arrival at both corners. Sign-off reads the source constraints at one corner at a time and picks the register nearest that corner's mean, so port slacks timed with the written file can differ from sign-off's by a few picoseconds. The written files hold no comments, and the reason for each exception stands in the source files under ``flow/constraints``. The written file of mode ``shift`` lists the ``clk`` endpoints of the hold exception from ``hclk`` one by one.

Macro models
------------

The kit gives its SRAM macros (``fakeram_256x64``, ``fakeram7_128x64``, ``fakeram7_64x256``) one Liberty view, at typical conditions (0.7 V, 25 C). The flow and sign-off read that same view at SS and at FF beside the standard cells of the corner, and derate the macros' cell delays by 10% early and late, against 5% for every other cell. Every figure that passes through a macro is therefore an estimate: the read path from a macro's clock to its read registers, setup and hold at the macro inputs, the hold buffers in front of them and the macros' power. Sign-off adds the specification's 3 mW or 1.5 mW to the power that the model gives each macro, and the IR drop is computed at that power.

The Liberty views of the block model only paths between its ports and the registers beside them, and none of these passes through a macro. The macros reach the views only through the clock tree, whose latency the views carry, since the macro clock pins are balanced with the flops. The kit has no layout of the macros, so their cells in the GDS are empty and the level above must merge the memory layouts before it checks or releases the chip. The simulation models in ``sim/macros/`` are the project's own.

Revision r1
-----------

``delphinium_mmu_r1`` is revision r1 of the released block on the updated kit: the ECO level's layout with a functional patch that adds opcode 6, invalidate plane range, and the read-only ``REVISION`` register at 0x03C (``interface.rst``, section on revisions r0 and r1). Outline, pins, pin order, clock tree and the place of every cell of the ECO level are unchanged, and its module name in every view is ``delphinium_mmu``, so the level above swaps the views without other change. Ports, modes, constraints and port budgets are those of the ECO level.

Software tells the revisions apart by reading ``REVISION``. r1 reads 1. r0, in the frozen design, its ECO and the compact derivative, reads 0 there, since the offset is unlisted in r0 and unlisted offsets read zero. Opcode 6 must not be written to an r0 part, which answers it with ERROR and no effect. The read needs no command and can be made at any time after ``ahb_hresetn`` is released.

``make r1-views`` writes the same set of views as ``make views`` into ``build/r1/views`` from r1's final database. Run 043 (``runs/043_r1_build.rst``) built them. Its timing against the ECO level's, at SS, TT and FF, is +40.2 / +201.8 / +263.5 ps of setup against +45.7 / +205.1 / +265.6 ps, and +11.7 / +14.0 / +8.1 ps of hold, equal to the ECO level's. The patch adds no clocked element and leaves the tree's cells as they were, but the routes of the patch and of the repairs moved some clock wires, so the mean ``clk`` latency at SS is 519.9 ps against 517.5 ps, the port skew 20.8 ps against 22.0 ps and the clock skew 57.4 ps against 56.7 ps. Clock slew at TT is 55.3 ps at both levels.

Mended levels
-------------

Every level after release 1.3 carries the mend of two RTL faults (``eco/fix_rtl.patch``, ``doc/eco.rst``): a walk tracker held for a miss at S5 passes to the miss table when no other tracker is free, and the command crossing starts a command one ``clk`` cycle later, once the request has been seen at the edge after the payload copy. Ports, registers, modes, constraints and port budgets are unchanged, and so are the outline, pins, pin order, clock tree and the place of every cell of each level's start. The hand-off views of a mended level come from its mended database: ``make fix-flow-views``, ``fix-eco-views``, ``fix-compact-views`` and ``r1-views`` write them to ``build/fix/flow/views``, ``build/fix/eco/views``, ``build/fix/compact/views`` and ``build/r1/views``. The figures of the sections above are those of the levels without the mend. The patch and its repairs reroute some clock wires, so the mean latencies of the mended levels differ from them by a few picoseconds.

.. list-table:: Mean clock latency of the mended levels, SS / TT / FF (runs 046 to 049)
   :header-rows: 1

   * - Level
     - ``clk``
     - ``hclk``
   * - frozen design (run 046)
     - 458.9 / 352.0 / 290.3 ps
     - 175.7 / 135.0 / 112.2 ps
   * - ECO (run 047)
     - 470.9 / 361.4 / 298.3 ps
     - 179.6 / 137.7 / 114.3 ps
   * - compact derivative (run 048)
     - 619.0 / 473.7 / 390.7 ps
     - 197.5 / 151.5 / 124.9 ps
   * - r1 (run 049)
     - 475.7 / 365.4 / 301.7 ps
     - 179.9 / 138.0 / 114.5 ps

Compact derivative
------------------

``delphinium_mmu_compact`` is the same block, with the same ports, clocks, modes, constraints and port budgets, built afresh on the updated kit in a smaller outline for a denser cluster. Its module name in every view is ``delphinium_mmu``, so the level above instantiates either outline under the same name. The figures of this section come from run 032 (outline and pins) and are fixed by the scripts.

The block is a rectangle of 207.36 x 155.52 um, exactly 4:3, with its origin at the lower left corner. The core spans (2.16, 1.62) to (205.20, 153.90) um. Pins are drawn as for the released block, on the same track grid and layers, and keep their edges and orders.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pins
     - Pin centres (um)
     - Step (um)
   * - South
     - ``core0_*`` to ``core3_*``
     - M5
     - 452
     - x 4.524 to 202.812
     - 0.432 to 0.480, 0.440 on average
   * - North
     - ``desc_*``
     - M5
     - 120
     - x 71.244 to 161.916, over the walk-cache row
     - 0.720 to 0.768, 0.762 on average
   * - West
     - ``ahb_*``, ``hclk``, ``clk``, ``rst_n``
     - M4
     - 90
     - y 69.228 to 86.316, around the middle of the edge
     - 0.192
   * - East
     - ``scan_en``, ``scan_in``, ``scan_out``
     - M4
     - 49
     - y 73.164 to 82.380, around the middle of the edge
     - 0.192

The supply straps keep the grid's pitch of 10.8 um from the core's lower left corner. ``make compact-views`` writes the same set of views as ``make views`` into ``build/compact/views`` from the derivative's final files, with the updated kit's cells and extraction rules. Up to commit d876fd4, ``make compact`` wrote no view: ``compact-views`` was declared phony, and make takes no pattern rule for a phony target, so it did nothing without a word in runs 036 and 038. It now has a rule of its own, and ``make compact-views`` on run 038's final database wrote the GDS, LEF, netlist, the Liberty view and parasitics of each corner and the constraints of each mode.

Run 039 is the derivative's build that passes sign-off and every own check (``runs/039_compact_build.rst``). Release 1.2's run 042 (``runs/042_release.rst``) rebuilt its final database byte for byte and signed it off under ``--release``, and its views equal run 039's but for dates. Its clock latencies, counted as for the release above, are from the Liberty sessions of its ``make compact-views``:

.. list-table:: Clock latency of the derivative (run 039)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Earliest
     - Latest
   * - ``clk``
     - SS
     - 619.0 ps
     - 575.0 ps
     - 656.7 ps
   * - ``clk``
     - TT
     - 473.6 ps
     - 440.7 ps
     - 510.7 ps
   * - ``clk``
     - FF
     - 390.6 ps
     - 359.2 ps
     - 427.2 ps
   * - ``hclk``
     - SS
     - 197.5 ps
     - 171.2 ps
     - 221.7 ps
   * - ``hclk``
     - TT
     - 151.5 ps
     - 130.4 ps
     - 172.9 ps
   * - ``hclk``
     - FF
     - 124.9 ps
     - 107.7 ps
     - 144.8 ps

The derivative's core clock tree is deeper than the release's. Its mean ``clk`` latency is 161.7 ps longer at SS, 122.9 ps at TT and 101.4 ps at FF, and its ``hclk`` latency is 21.8 ps longer at SS. A level above that takes either outline under the name ``delphinium_mmu`` balances its tree to the views of the one it places.

Run 038, the build before, had a mean ``clk`` latency of 605.7 ps at SS, 464.0 ps at TT and 383.2 ps at FF. The last post-route round of commit 02ef212 pushes early subtrees toward the latest sink. In run 039 it moved the mean flop 13.3 ps later at SS, 9.6 ps at TT and 7.4 ps at FF.
