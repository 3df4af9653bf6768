Run 003: first placement
========================

The RTL of run 001 at ``WALK_TRACKERS`` = 16, synthesized as decided in run 002 (54,837 cells), went through floorplan, pins, power grid and placement. The placed design missed setup at the slow corner in mode ``func`` with ideal clocks.

::

    placed timing
    worst slack max -104.8
    tns max -3574.0
    worst slack min 12.7
    Design area 20654 um^2 56% utilization.

All 79 failing endpoints lie in the walker: 33 in the miss table's candidate arbiter, 46 between trackers 15 and 3, 6 and 2. The worst path starts at ``walker.misses.slot[4].entry_assigned`` and ends at ``walker.misses.candidate_arbiter.above[27]``, through 30 cells and 1,161 ps. Eleven of them are a chain of five-input OR gates in ``candidate_arbiter.scan_grant``, a prefix over the 32 miss-table entries that is computed in one cycle.

Placement itself was sound: legalization moved no cell more than 17.9 um, the 24 scan chains held 501 or 502 flops each, and the macros, keep-outs and pins passed the floorplan check.

The path is a matter of the RTL: either the prefix over the miss table is made logarithmic or it is split over two cycles. With 12 trackers the table has 24 entries, and run 004 shows the path met.
