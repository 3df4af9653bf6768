Run 017: causes of the misses of run 015, read from its database
==================================================================

Each class of miss of run 015 was traced on its final database (``build/flow/8_final.odb`` with the SPEF of the finishing stage) in OpenROAD sessions of two threads, and the post-route repair was tried on its routed database. The fixes went into the flow of run 018.

Hold buffers
------------

Each chain of hold buffers was followed from its driver to its loads and sorted by what it protects.

.. list-table::
   :header-rows: 1

   * - Class
     - Chains
     - Buffers
   * - scan hop between flops, into ``SI``
     - 5,698
     - 6,695
   * - from an input port
     - 328
     - 735
   * - functional flop to flop, into ``D``
     - 374
     - 374
   * - macro input
     - 128
     - 128
   * - into other gates
     - 598
     - 683
   * - all
     - 7,126
     - 8,615

The chains were stitched by location before the clock tree was built, so consecutive flops sat on different leaves, with up to 70 ps of skew between them and only a clock-to-output delay and a short wire to cover it. The chains are now stitched again after the tree, in the order of the leaves, with the hclk flops first. On run 015's tree the new order leaves 1,207 of the 10,727 scan hops between two clock nets, and the other hops stay within one leaf.

Clock slew
----------

All 340 clock pins over 60 ps at TT sit on leaf nets of the tree builder, 254 of them behind a BUFx24 and 86 behind a BUFx12f. None is driven by a clock gate directly. The leaf nets are small (5 to 19 sinks), but their buffers stand far from their sinks. ``clknet_3_7__leaf_walker.misses._9187_``, which has the worst pin (162 ps), is driven from (104.6, 26.6) um in the channel of the macro array, and its seven sinks lie around (183, 40) um, beyond the array. In the tree of run 015, 103 of 1,227 leaf nets have their buffer more than 30 um from the centre of their sinks, and 17 more than 80 um. Each leaf buffer more than 15 um from the centre of its sinks is now moved onto the sink nearest that centre before the tree is balanced.

Wire estimates against extraction
---------------------------------

Over the 62,227 signal nets, the placement estimate of wire capacitance (the kit's layer values) gave 91.5 pF and the extraction 111.1 pF, 1.21 times as much. The ratio is 1.09 on nets under 1 fF, 1.18 from 1 to 5 fF, 1.25 from 5 to 20 fF and 1.20 above. Global-route timing was 62 ps better than the extracted one at SS (+31.4 ps against -30.9 ps) and hold 25 ps better at FF. The flow now scales the kit's wire capacitance by 1.2 on every layer. The comparison was made on the total of each net, not layer by layer, and the global-route estimate was not compared on its own.

Mode ``shift``
--------------

With the hold exception from hclk to clk narrowed to the inputs of clk registers other than ``SI`` and the clock pins (22,142 pins), mode ``shift`` at FF on run 015's database has its worst hold at +14.7 ps, on ``command_crossing.request_sync.data_out``/``SI``. A report through the lockup latch's output found no path, which is not yet explained.

Post-route repair
-----------------

A repair stage on run 015's routed database (``flow/postroute.tcl``, six threads) gave::

    routed
      slow setup   -30.9 ps  tns     -30.9 ps  hold   -30.5 ps
      fast setup   287.5 ps  tns       0.0 ps  hold   -24.8 ps
    slew and capacitance violations: 189 0
    repaired
      slow setup    20.0 ps  tns       0.0 ps  hold     8.2 ps
      fast setup   252.5 ps  tns       0.0 ps  hold     5.1 ps
    slew and capacitance violations: 36 0
    nets rerouted: 324

Setup was met by two threshold swaps on the path into ``walker.match_leader_hit``, and hold by 79 buffers. Its first detailed route stopped at the end of the first pass on hundreds of nets the repair had not touched::

    Error: checkConnectivity break, net desc_req_addr[23]

Extraction had run in the same session, and it drops the detailed router's patches from the database. Extraction now runs in a session of its own (``flow/extract.tcl``) and the repair reads its SPEF. The second attempt routed into its fifth pass and then stopped on one flop whose input had lost its access point::

    [ERROR DRT-1231] Pin walker.misses.slot\[14\].entry_vmid\[10\]$_DFFE_PP_/D does not have access point

The stage now removes the wires of the nets on such a cell and routes again, up to four times.
