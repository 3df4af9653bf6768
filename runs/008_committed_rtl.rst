Run 008: the committed RTL at 16 walk trackers
==============================================

With the walker committed, the flow ran in the repository itself on commit 44c11bd and the flow of commit ba1f860, with the RTL's own ``WALK_TRACKERS`` of 16.

::

    55988 1.99E+04 cells
    outline: cells 8750.3 um2, macros 11427.6 um2, core 222.48 x 168.48 um
    scan: 12238 flops in 24 chains of 509 to 510, 403 on hclk, 1 lockup latches
    placed timing
    worst slack max 107.3
    tns max 0.0
    worst slack min 13.4
    slew, capacitance and fanout violations: 0 0 0

The placed design holds 60,845 standard cells. The worst paths run from ``walker.misses.slot[23].entry_assigned`` into ``walker.misses.link``, the same cone as in runs 004 to 007. The reset-gated outputs of run 007 kept 192 ps here (``core3_rsp_valid``), which shows how far their slack moves with the placement.

The floorplan and scan check passed. The core is 1.0% off 4:3, because width and height had been rounded to 2.16 um apart. Commit f4d3b4a chooses them together, which for this area gives the same pair: 222.48 x 166.32 um would be 1.0% short of the area instead.
