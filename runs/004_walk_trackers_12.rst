Run 004: placement with 12 walk trackers
========================================

The RTL of commit 86cc9a1, with the walker files then in the working tree, was copied aside with ``WALK_TRACKERS`` set to 12 and taken through the flow to placement. The walker files use two names before their declaration (``miss_table.v`` line 167, ``walker.v`` line 265), which slang refuses, so this run read the RTL with ``--allow-use-before-declare``. The committed synthesis script does not carry that option.

::

    46936 1.86E+04 cells
    outline: cells 7481.9 um2, macros 11427.6 um2, core 216.00 x 162.00 um
    scan: 10716 flops in 24 chains of 446 to 447, 403 on hclk, 1 lockup latches
    placed timing
    worst slack max 75.0
    tns max 0.0
    worst slack min 12.7

The placed design holds 50,487 standard cells besides 5,564 tap and end cells, the nearest to the planned 48,000 of any tracker count in the accepted range. The floorplan and scan check passed all seven groups, and the early sign-off run on the same flow passed sdc, constrained, exceptions and the tap rule.

The worst path runs from ``walker.misses.slot[5].entry_assigned`` to ``walker.misses.link[100]``, through 23 cells and 982 ps, with 75 ps to spare before the clock tree. The paths that failed in run 003 were met here, with a table of 24 entries and a newer walker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003 (16 trackers)
     - Run 004 (12 trackers)
   * - Synthesized cells
     - 54,837
     - 46,936
   * - Placed standard cells
     - 59,526
     - 50,487
   * - Core (um)
     - 222.48 x 166.32
     - 216.00 x 162.00
   * - Setup WNS / TNS (ps)
     - -104.8 / -3,574
     - +75.0 / 0
   * - Hold WNS, ideal clocks (ps)
     - +12.7
     - +12.7
   * - Placed utilization
     - 56%
     - 55.4%

Setup was judged with estimated wires and ideal clocks. Hold, routing, the clock tree and every other corner are still to come, and the macro figures rest on a typical-only view.
