Run 032: the compact derivative's first arrangement, with the context macro below or above the west pins
=========================================================================================================

The derivative's first floorplan, from the plan, judged at placement and global route before any detailed route. Both trials ran from commit 145dde4 on the updated kit that ``make kit-eco`` writes, at 4 threads through placement, then 4 (trial A) and 3 (trial B) threads through the clock tree and the route stage, side by side with the rebuild of release 1.1's chain (run 034).

What ran
--------

``make compact-place`` and then ``make compact-route``. The only difference between the trials is ``context_slot`` in ``flow/compact/settings.tcl``. The plan puts ``realm_context`` in the west strip beside the array and near the AHB pins, clear of them. The 90 west pins take 17.28 um around the middle of the edge, from 69.1 to 86.4 um, so the macro goes either just below them (A, its halo ending under the lowest pin) or just above them (B). Synthesis on the updated kit gave 47,440 cells and 18,651.0 um2 with the macros, 60.3% of the core of 203.04 x 152.28 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - A: context at (2.16, 21.31), below the pins
     - B: context at (2.16, 87.41), above the pins
     - Release 1.1 (run 030)
   * - Placed setup at SS, ideal clocks
     - +65.9 ps
     - -1.5 ps (6 slew violations)
     - -23.0 ps
   * - Placed utilization
     - 63.8%
     - 63.8%
     - 56.2%
   * - Clock tree, setup at SS / TT / FF
     - +50.5 / +187.3 / +240.4 ps
     - +40.8 / +140.5 / +186.3 ps
     - +50.1 / - / +241.9 ps
   * - Clock tree, hold at SS / TT / FF
     - +13.8 / +13.2 / +0.6 ps
     - +13.4 / +12.4 / +9.6 ps
     - +15.3 / - / +8.4 ps
   * - Global route, overflow
     - 0
     - 0
     - 0
   * - Global route, wire length and track use
     - 733,519 um, 24.20%
     - 723,477 um, 23.82%
     - 746,936 um, 21.20%
   * - Global route, setup at SS
     - +29.3 ps
     - +25.8 ps
     - +22.1 ps
   * - After the route stage's repairs, setup at SS, hold at FF
     - +18.9 ps, +8.5 ps
     - +33.0 ps, +6.5 ps
     - +36.8 ps, +7.8 ps

The worst placed path of A runs from the request port of core 1 to ``perm_tag_way1``; that of B from the request port of core 0 to ``tlb_data_way0``. In B the west strip beside the AHB pins stays almost empty, and the lookup logic of core 0 crowds the south-west corner under the array (``runs/032_placed_context_above.png``), while in A it spreads into the strip above the context macro (``doc/compact/placed.png``).

Both trials route globally without overflow and with setup met. Trial A went on to the detailed route, for its lead of 67 ps at placement and its hold at FF after the clock tree. Trial B kept 14 ps more setup at SS after the route stage's repairs and 1.4% less wire, so the choice rests on placement rather than on global route, where the two are within what the repairs move. Trial B was stopped in its detailed route. The congestion picture of A (``doc/compact/congestion.png``) shows the fullest rows in the north band over the west column pair, between the array and the walk cache, and on M6 over the macros, as in the release.
