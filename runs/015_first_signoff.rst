Run 015: first GDS and first whole sign-off run
===============================================

The netlist of run 013 went through the whole flow to GDS with the constraint fix of run 014 (``scan_in[0]`` timed against ``hclk``), 8 threads for the clock tree and routing and 6 for the finishing stage. ``signoff run signoff/delphinium_mmu.toml --record`` then judged ``build/flow/8_final.odb`` and ``8_final.gds`` in both modes at SS, TT and FF, and the project's own checks ran on the same database and its SPEF.

Flow
----

::

    clock tree timing
      slow setup    63.0 ps  tns       0.0 ps  hold    12.8 ps
      fast setup   277.7 ps  tns       0.0 ps  hold     3.7 ps
    global route timing
      slow setup    31.4 ps  tns       0.0 ps  hold     0.8 ps
      fast setup   278.1 ps  tns       0.0 ps  hold     0.4 ps
    routed: 8 violations
    final timing
      slow setup   -30.9 ps  tns     -30.9 ps  hold   -30.5 ps
      fast setup   287.5 ps  tns       0.0 ps  hold   -24.8 ps

Global routing reached zero overflow after 11 extra iterations. Detailed routing took 40 passes and about 100 minutes, from 44,861 violations to 8. The flow's own final figures come from the SPEF of OpenROAD's extraction, read for each corner. Their hold misses at the scan inputs (``scan_in[21]`` to the first flop of its chain, -30.5 ps) are not seen by sign-off, whose input delays count from its own mean clock arrival.

Two faults of the finishing stage were found and fixed on the way. The filler list held only LVT fillers, and the detailed placer stopped with ``DPL-0050 No fillers found for RVTN``, so fillers of all three flavours are now given. The GDS step passed relative LEF paths to KLayout, which reads them from the DEF's folder, and it wrote a GDS without 846,209 signal vias, with only a warning for each (``Invalid via name: VIA12``). The paths are now absolute, and the make rule fails on such a warning.

A first mode ``shift`` timing showed 362 hold misses of up to 303 ps, all from ``hclk`` registers into the functional inputs of ``clk`` registers, such as ``ahb_slave.request_opcode[2]`` to ``command_crossing.command_opcode[2]``. In that mode both clocks come from the tester in phase, and the ``clk`` tree is about 280 ps longer. Shifting captures only at the scan inputs, and the one chain that passes between the clocks does so through a lockup latch, so the hold checks from ``hclk`` to ``clk`` are removed in ``flow/constraints/shift.sdc``. The run below has the fix.

Sign-off
--------

::

    FAIL  lvs          6 of 7 items passed, 267 s
    FAIL  electrical   7 of 13 items passed, 300 s
    FAIL  slack        35 of 42 items passed, 300 s
    FAIL  clocks       14 of 16 items passed, 736 s
    PASS  ir           2 of 2 items passed, 876 s
    PASS  gatesim      24 of 24 items passed, 963 s
    FAIL  routing      4 of 10 items passed, 984 s
    FAIL  drc          3 of 5 items passed, 1055 s
    PASS  mutants      2 of 2 items passed, 1134 s
    SIGNOFF FAIL delphinium_mmu (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - setup, mode ``func``
     - -30.9 ps at SS (one endpoint, ``lookup_pipeline.s4_page[27]`` to ``walker.match_leader_hit``), +173.9 ps at TT, +261.3 ps at FF
   * - hold, both modes
     - -3.9 ps at SS, -4.3 ps at TT, -7.2 ps at FF (6, 10 and 29 endpoints)
   * - setup, mode ``shift``
     - +520.4 ps at SS
   * - signal slew
     - 185 pins over 320 ps at SS, worst 393 ps
   * - clock slew at TT
     - 340 of 10,754 clock pins over 60 ps, worst 162 ps
   * - router markers
     - 8, one of them an M2 short, which LVS also reports
   * - DRC
     - 259 markers of M6.W.2 and 13 of V7.M7.EN.1
   * - IR drop
     - 0.86% (6.1 mV), against 2.5%
   * - power, workload
     - 95.0 mW, of which 83.5 mW in the macros and 5.7 mW in the clock tree
   * - placed cells, utilization
     - 63,444 and 60.1%

The setup miss runs through AND4x1 and AND5x1 gates of 148 and 167 ps each, and it and the hold and slew misses come from the lack of any repair on the extracted wires. A repair stage on the routed database (extraction, ``repair_timing``, incremental global route and detailed route of the changed nets) was tried and stopped at the detailed route with ``checkConnectivity break, net desc_req_addr[37]``, because wires were removed from only 9 of the 1,380 changed nets. It is not in the flow yet.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass, 24 chains of 447 to 448 flops, 10,751 flops
   * - skew, slow corner
     - FAIL, 93.1 ps (504.3 to 597.5 ps), macro clock pins at most 7.9 ps early
   * - skew, fast corner
     - pass, 72.3 ps, macro clock pins at most 6.0 ps early
   * - SLVT share
     - pass, 0.47% (299 of 63,080 logic cells)
   * - idle power
     - pass, 10.1% of full load (1.068 against 10.614 mW of standard cells)
   * - utilization
     - pass, core 216.00 x 162.00 um as planned
   * - banned cells
     - FAIL, 7,995 HB2xp67 and 620 HB4xp67 hold buffers

Sign-off counts 47,562 synthesized cells where the Yosys statistics of the same netlist read 47,579, since the two count differently.
