Run 005: placement with 16 walk trackers, same RTL as run 004
=============================================================

To separate the effect of the tracker count from the changes to the walker since run 003, the RTL copy of run 004 was placed again with ``WALK_TRACKERS`` at 16.

::

    55146 1.99E+04 cells
    outline: cells 8701.8 um2, macros 11427.6 um2, core 222.48 x 166.32 um
    scan: 12200 flops in 24 chains of 508 to 509, 403 on hclk, 1 lockup latches
    placed timing
    worst slack max 104.1
    tns max 0.0
    worst slack min 12.7

Setup is met with 104 ps to spare, so the miss-table path of run 003 was mended in the RTL and not by the smaller table. The placed design holds 59,385 standard cells besides 5,660 tap and end cells, 11,385 above the plan, against 2,487 above it at 12 trackers. Twelve trackers therefore stay the choice for the cell budget, at a cost of 29 ps of placed slack.
