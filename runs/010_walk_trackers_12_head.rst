Run 010: 12 walk trackers on commit 24e4983
===========================================

A clean clone of commit 24e4983, whose RTL sets ``WALK_TRACKERS`` to 12, went through ``make place`` and ``make check-floorplan``. It brings runs 004 to 007 up to the present RTL and flow for the choice of the tracker count.

::

    47552 1.87E+04 cells
    outline: cells 7518.4 um2, macros 11427.6 um2, core 216.00 x 162.00 um
    scan: 10747 flops in 24 chains of 447 to 448, 1 lockup latches
    placed timing
    worst slack max 50.1
    tns max 0.0
    worst slack min 12.7
    slew, capacitance and fanout violations: 0 0 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009 (16 trackers)
     - Run 010 (12 trackers)
   * - Synthesized cells
     - 55,988
     - 47,552
   * - Placed standard cells
     - 60,836
     - 51,970
   * - Core (um)
     - 222.48 x 168.48
     - 216.00 x 162.00
   * - Setup WNS / TNS (ps)
     - +109.5 / 0
     - +50.1 / 0
   * - Placed utilization
     - 55.8%
     - 56.0%

The worst path runs from ``walker.misses.slot[8].entry_assigned`` into ``walker.misses.link[130]``, and the next group from the port ``desc_req_ready`` into ``walker.descriptors.desc_req_id``, with 57.4 ps. The floorplan and scan check passed its seven groups.

Twelve trackers stay nearest the planned 48,000 cells, 3,970 above it. Sixteen are 12,836 above it, with 59 ps more placed slack.
