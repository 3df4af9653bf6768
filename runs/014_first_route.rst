Run 014: first clock tree, global route and detailed route
==========================================================

The placed database of run 013's netlist went through the clock-tree stage (``flow/cts.tcl`` and ``flow/clock_balance.tcl``) and the routing stage (``flow/route.tcl``) with 8 threads. Detailed routing was still running when the session ended, so the run stops there and has no final database.

::

    clock balance: clk sinks from 511.0 to 562.7 ps
    clock balance: hclk sinks from 256.7 to 288.9 ps
    clock tree timing
      slow setup  -160.4 ps  tns    -160.4 ps  hold    13.0 ps
      fast setup   112.6 ps  tns       0.0 ps  hold     9.4 ps
    [INFO GRT-0101] Running extra iterations to remove overflow.
    ...
    Total          5124712       1060728           20.70%             0 /  0 /  0
    global route timing
      slow setup  -164.2 ps  tns    -164.2 ps  hold    12.2 ps
      fast setup   120.6 ps  tns       0.0 ps  hold     6.6 ps
    [INFO DRT-0199]   Number of violations = 44068.
    ...
    [INFO DRT-0199]   Number of violations = 99.

The only failing endpoint was the scan input of the first flop of chain 0, ``command_crossing.clearing_sync.stage1_q`` on ``hclk``, reached from ``scan_in[0]``. The constraints of mode ``func`` timed every scan input against ``clk``. Once the tree is built, the input delay carries the mean ``clk`` latency of the registers (574 ps here) through its reference pin, and the path then falls under the one-period bound of the ``clk`` to ``hclk`` crossing, which ignores only the clocks' own latency. The path was 160 ps over the bound before any repair and cannot be repaired. Chain 0 begins with the 405 ``hclk`` flops, so ``scan_in[0]`` is now timed against ``hclk`` (commit of run 015).

Global routing reached zero overflow after 11 extra iterations in 2 min 37 s. Detailed routing started from 44,068 violations and was at 99 after its fifteenth pass and 95 minutes. The routing script stopped with an error on any violation left, so no routed database would have been written. It now counts them, writes the database and leaves them to sign-off's DRC.

Clock arrival at the ``clk`` sinks after the tree, read with wires estimated from placement and without derates, spread from 520.5 to 574.0 ps (53.5 ps), against the 136 ps that the project's skew check had read on an earlier tree of the same stage, with the macro clock pins included.
