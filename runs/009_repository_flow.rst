Run 009: the repository flow on commit efe1987
==============================================

The repository's own ``make place``, ``make early``, ``make check-floorplan`` and ``make check-floorplan-bad`` ran on the RTL of commit efe1987 (16 walk trackers) with the flow of commit f4d3b4a, as CI will run them.

::

    outline: cells 8750.8 um2, macros 11427.6 um2, core 222.48 x 168.48 um
    scan: 12239 flops in 24 chains of 509 to 510, 403 on hclk, 1 lockup latches
    placed timing
    worst slack max 109.5
    tns max 0.0
    worst slack min 12.5
    slew, capacitance and fanout violations: 0 0 0
    SIGNOFF PARTIAL delphinium_mmu (not signed off): 5 passed

The early sign-off run passed lock, the tap rule, constrained, exceptions and sdc. The floorplan and scan check passed its seven groups, and failed the spoiled case on each of its four planted faults. The placed design holds 60,836 standard cells at 55.8% utilization. The worst paths are those of run 008, from the miss table's ``entry_assigned`` registers into its ``link`` registers, through 23 cells.

Not judged here: hold with a clock tree, routing, any corner but the slow one, and the ``shift`` mode's timing, which the early run reads but does not time.
