Delphinium-MMU floorplan
========================

The block is a rectangle of 4:3 whose core holds the standard cells at 54% utilization together with 17 macros. The twelve 256x64 macros of the TLB and the permission cache form an array in the middle, the request and response logic of the four cores lies in a band south of it under the core pins, and the walker with its walk cache and the realm context fills the north. The flow finds every macro by its instance name, so the placement below follows from the scripts in ``flow/`` and the synthesized netlist alone.

Figures in this document come from run 010 (``runs/010_walk_trackers_12_head.rst``), with ``WALK_TRACKERS`` at 12. They rest on the kit's typical-only macro views and on placement estimates of the wires, so they are estimates.

.. figure:: placed.png

   The placed design of run 010, drawn by ``make picture``: macros in green, standard cells in grey, pins in red.

Outline
-------

The core area is the synthesized standard-cell area plus the macro area, over 0.54. Width and height are whole multiples of 2.16 um, the smallest step that is a whole number of rows (0.27 um) and of M4 tracks (0.048 um), and the flow took the pair nearest both the area and the 4:3 ratio. Since RTL freeze the core is fixed at 216.00 x 162.00 um. The die adds 2.16 um west and east and 1.62 um north and south for the pins, six rows, so that the die itself is exactly 4:3.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Macro area
     - 12 x 16.72 x 42.0 + 4 x 16.72 x 21.6 + 33.25 x 46.8 = 11,427.6 um2
   * - Standard-cell area after synthesis
     - 7,518.4 um2
   * - Core area, (7,518.4 + 11,427.6) / 0.54
     - 35,085.2 um2
   * - Core
     - 216.00 x 162.00 um (54.1% starting utilization)
   * - Die
     - 220.32 x 165.24 um (36,404.7 um2)

The outline moves with the synthesized area until the RTL is frozen, and is then fixed.

Macro placement
---------------

Every macro has its pins on one edge on M4. A macro in orientation R0 has them on its west edge, and one mirrored about the vertical axis (MY) on its east edge. Macros lie on a 0.432 um grid in x, common to the sites and the M5 tracks, and on the M4 track grid in y, so that each pin meets a track.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - ``tlb_tag_way0`` and ``tlb_data_way0``, ``tlb_tag_way2`` and ``tlb_data_way2``, ``perm_tag_way0`` and ``perm_data_way0``
     - west column of each pair
     - MY
   * - ``tlb_tag_way1`` and ``tlb_data_way1``, ``tlb_tag_way3`` and ``tlb_data_way3``, ``perm_tag_way1`` and ``perm_data_way1``
     - east column of each pair
     - R0
   * - ``walk_tag_way0``, ``walk_data_way0``
     - west column of the walk-cache pair, data against the north edge
     - MY
   * - ``walk_tag_way1``, ``walk_data_way1``
     - east column of the walk-cache pair
     - R0
   * - ``realm_context``
     - north-west corner, against both edges
     - MY

The array has three column pairs and two rows, tags in the south row and data in the north row. The pins of both macros of a pair face a channel of 12.22 um between them, and the backs of neighbouring pairs stand 0.13 um apart, which no row can use. The west pair holds TLB ways 0 and 1, the middle pair ways 2 and 3, and the east pair the permission cache, so that each channel holds the read registers, tag compare and way select of one channel of the lookup pipeline.

.. list-table::
   :header-rows: 1

   * - Region
     - Extent
     - Contents
   * - South band
     - 22.14 um high, full width
     - request ports under their pins, arbiter, S4 and S5, response queues
   * - Array
     - x 39.74 to 176.99 um, y 23.76 to 108.96 um
     - twelve 256x64 macros, three channels of 12.22 um
   * - West strip
     - 37.58 um wide
     - AHB slave, command crossing, maintenance
   * - East strip
     - 41.17 um wide
     - walker
   * - North band
     - 54.66 um high
     - realm context, walk cache, walker

The west strip is as wide as the realm context plus 4.32 um, so that the context macro stands clear of the array and faces east into the north band. The walk-cache pair is centred over the middle channel of the array, and its channel of 12.22 um lines up with that channel. Between the array and the walk cache there are 11.42 um of rows. In run 015 this band was 9.84 um high, and the router left a short and two spacing markers there, so the array now stands 2.16 um lower and the south band is that much shorter.

Rows end 1 um from every macro edge. The rows of a channel are therefore 10.2 um wide, and each one carries a tap cell at both ends, which keeps every cell within the kit's tap distance. In the open rows the tap cells are placed 25 um apart.

Pins
----

``flow/pin_order.cfg`` gives the edge and the order of every port. The core ports run along the south edge in the cores' order, core 0 at the west end. The descriptor channel lies on the north edge over the walk cache, the AHB port with the clocks and resets on the west edge, and the scan ports on the east edge. Pins on the south and north edges are on M5, those on the west and east edges on M4, each 0.024 um wide and 0.192 um long, and every pin sits on a track.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span
     - Step
   * - South
     - ``core0_*`` to ``core3_*``
     - 452
     - full edge less 4.32 um at each corner
     - 0.468 um
   * - North
     - ``desc_*``
     - 120
     - the walk-cache pair, 45.66 um
     - 0.381 um
   * - West
     - ``ahb_*``, ``clk``, ``hclk``, ``rst_n``
     - 90
     - 17.28 um around the middle of the edge
     - 0.192 um
   * - East
     - ``scan_*``
     - 49
     - 9.41 um around the middle of the edge
     - 0.192 um

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry only power. The block's supply pins are its M9 straps, so the level above can feed it anywhere along them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch
     - Joined to
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
     - each other, and M2 to M5
   * - M5
     - vertical straps, over the macros too
     - 0.12 um
     - 5.4 um
     - M6, and the macros' M4 supply bars
   * - M6
     - horizontal straps
     - 0.288 um
     - 10.8 um
     - M7
   * - M7
     - vertical straps
     - 0.288 um
     - 10.8 um
     - M8
   * - M8
     - horizontal straps
     - 1.6 um
     - 10.8 um
     - M9
   * - M9
     - vertical straps and supply pins
     - 1.6 um
     - 10.8 um
     -

A pitch holds one VDD and one VSS strap. From M6 to M9 the VDD strap's centre lies 2.0 um from the core's lower or left edge and the VSS strap's 2.6 um beyond it, so the M8 and M9 straps are 1.0 um apart, the deck's spacing for wide metal. The M6 straps lie under the M8 straps and the M7 straps under the M9 straps, so that the current comes down from M9 to M6 at the same crossings.

Each strap layer is joined only to the next one. M8 must not be fed from M5 by a via stack, because such a stack leaves a pad on M6 and one on M7 as tall as the 1.6 um M8 strap and only 0.054 and 0.032 um wide, while the deck allows no M6 shape taller than 0.64 um (M6.W.2) and asks for 11 nm of M7 around each V7 cut on two opposite sides (V7.M7.EN.1). The deck also spaces cuts wider than the LEF does, 45 nm on V6 and V7 and 57 nm on V8, so the via arrays above M6 are drawn with a cut pitch of 0.078 um on V6 and V7 and of 0.114 um on V8, which leaves 46 and 74 nm between cuts.

M6 tracks over the macro array
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over the macro array the macros take M1 to M4, M5 and M7 run vertically and M8 carries power, so M6 is the only horizontal signal layer there. Its tracks have a pitch of 0.064 um, 15.6 tracks per um or 168.75 per strap pitch of 10.8 um. A signal wire must keep 0.072 um from a strap wider than 0.032 um, so a strap of 0.288 um closes every track whose centre lies within 0.232 um of its centre, 7 or 8 tracks. The two straps of a pitch close 14 to 16 tracks, about 9%.

.. list-table::
   :header-rows: 1

   * - M6 straps
     - Tracks over the array
     - Closed by straps
     - Share
   * - 0.288 um at 10.8 um (this grid)
     - 1,332
     - 116
     - 8.7%
   * - 0.288 um pairs, 0.096 um apart, at 5.4 um (grid of run 015)
     - 1,332
     - 208
     - 15.6%

The array spans y = 23.76 to 108.96 um.

Static IR drop
~~~~~~~~~~~~~~

The specification allows a static drop of 2.5% of the supply on each rail. The M6 pitch and width were chosen against that limit from the estimates below. They come from OpenROAD's ``analyze_power_grid`` on a placed database that ``make place`` built with this grid, before clock tree and routing, with the kit's sheet and cut resistances and with each net fed over its M9 supply pins, as sign-off does. No run record holds them yet. The cells take the power that OpenSTA gives them at an input activity of 0.2, and each macro takes the specification's figure times 1.85, the ratio of the macro power that sign-off measured in run 015 (83.5 mW) to the specification's 45 mW. The total comes to about 94 mW, against 95.0 mW in run 015. Apart from the grid of run 015, each row differs from this grid only in its M6 straps.

.. list-table::
   :header-rows: 1

   * - M6 straps
     - VDD drop
     - VSS drop
   * - 0.288 um pairs, 0.096 um apart, at 5.4 um, with M8 fed from M5 by via stacks (grid of run 015)
     - 0.54%
     - 0.57%
   * - 0.288 um at 5.4 um
     - 0.65%
     - not run
   * - 0.544 um at 10.8 um
     - 0.75%
     - not run
   * - 0.288 um at 10.8 um (this grid)
     - 0.93%
     - 1.06%
   * - 0.16 um at 10.8 um
     - 1.43%
     - not run
   * - 0.288 um at 21.6 um
     - 1.78%
     - not run

On the grid of run 015, sign-off measured 0.86% on VDD and 0.71% on VSS on the routed design under the bench's workload, 1.61 and 1.25 times these estimates. Scaled the same way, this grid comes to about 1.5% on VDD and 1.3% on VSS, with the worst point at a supply pin of ``walk_data_way1``. Straps of 0.16 um would come to about 2.3%, too close to the limit, and a pitch of 21.6 um to about 2.9%, beyond it. A pitch of 5.4 um would come to about 1.0% but close twice the M6 tracks. These figures are estimates. Sign-off's ``ir`` check on the routed design decides.

Placement
---------

Global placement is timing driven at a target density of 0.62. Output buffers are added after it, the 24 scan chains are stitched by location, and input buffers follow. Each constant input then gets its own tie cell, and ``repair_design`` mends slew and capacitance with a margin of 10%, with the scan enable released from case analysis so that it gets a buffer tree. In run 010 the placed design holds 51,970 standard cells besides the tap and end cells, at 56.0% utilization of the core, has no slew, capacitance or fanout violation, and meets setup at the slow corner in mode ``func`` by 50.1 ps with ideal clocks.

Compact derivative
------------------

The derivative ``delphinium_mmu_compact`` is the frozen RTL on the updated kit in a die at least 10% smaller than the release's 36,405.7 um2, exactly 4:3. Its pins keep their edges and orders, and its grid keeps its layers and pitches. ``flow/compact/settings.tcl`` holds what differs from ``flow/settings.tcl``, ``flow/compact/macros.tcl`` the macro arrangement, and ``make compact-<stage>`` builds any stage in ``build/compact``. Figures in this section come from run 032 (``runs/032_compact_floorplans.rst``), trial A, and rest on placement estimates and typical-only macro views.

.. figure:: compact/placed.png

   The derivative placed in run 032, drawn by ``make compact-picture``.

Outline
~~~~~~~

The largest die under the cap of 32,765 um2 on the 2.16 um step that is exactly 4:3 is 96 x 72 steps. The core keeps the release's margins of 2.16 um west and east and 1.62 um north and south.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 207.36 x 155.52 um (32,248.6 um2, 88.6% of the release's)
   * - Core
     - 203.04 x 152.28 um (30,919.1 um2, 564 rows)
   * - Area after synthesis on the updated kit, macros included
     - 18,651.0 um2, 60.3% of the core
   * - Placed utilization
     - 63.8%, against a limit of 70% held by the floorplan check

Macro placement
~~~~~~~~~~~~~~~

The release's vertical stack (south band 22.1 um, array 85.2 um, north band 54.7 um) is 162 um against the core's 152.28 um, so the context macro leaves the north band and the walk cache becomes one row.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - the array of twelve 256x64 macros
     - as in the release, from x = 47.52 um, tags from y = 23.76 um
     - MY in the west column of each pair, R0 in the east
   * - ``realm_context``
     - west strip, against the core's west edge, from y = 21.31 to 68.11 um, below the west pins
     - MY
   * - ``walk_tag_way0``, ``walk_tag_way1``, ``walk_data_way0``, ``walk_data_way1``
     - one row against the north edge, from x = 70.85 to 162.30 um, centred over the array's middle channel
     - MY, R0, MY, R0

In the walk-cache row the two tag macros face each other across a channel of 12.22 um, where their compare sits, and the two data macros across a second one. The backs of ``walk_tag_way1`` and ``walk_data_way0`` stand 0.13 um apart.

.. list-table::
   :header-rows: 1

   * - Region
     - Extent
     - Contents
   * - South band
     - 22.14 um high, full width
     - request ports under their pins, arbiter, S4 and S5, response queues
   * - Array
     - x 47.52 to 184.77 um, y 23.76 to 108.96 um
     - twelve 256x64 macros, three channels of 12.22 um
   * - West strip
     - 45.36 um wide
     - context macro and its channel of 12.11 um, AHB slave, command crossing, maintenance
   * - East strip
     - 20.43 um wide
     - walker
   * - North band
     - 23.33 um of rows between the array and the walk-cache row
     - walker, walk-cache compare and select

The context macro's 46.8 um fit beside the array. The west pins take 17.28 um around the middle of the west edge, so the macro stands either below or above them. Run 032 placed both, and below the pins the placed design met setup at SS by 65.9 ps against -1.5 ps above them, where the lookup logic of core 0 crowded the south-west corner. Both routed globally without overflow, and the flow keeps the macro below the pins, its halo ending 0.10 um under the lowest west pin.

Pins
~~~~

``flow/pin_order.cfg`` serves both levels. The north group spans the walk-cache row, and the others their edges as in the release.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span
     - Step
   * - South
     - 452
     - 4.51 to 202.80 um
     - 0.440 um
   * - North
     - 120
     - 71.23 to 161.90 um
     - 0.762 um
   * - West
     - 90
     - 69.22 to 86.30 um
     - 0.192 um
   * - East
     - 49
     - 73.15 to 82.37 um
     - 0.192 um

Grid and wire estimates
~~~~~~~~~~~~~~~~~~~~~~~

The power grid is the release's, with its pitches counted from the derivative's core. The updated kit raises wire capacitance by 1.10 on M1 to M3 and by 1.15 on M4 to M7 (``doc/eco.rst``), in its extraction rules and in its ``setRC.tcl``. The derivative reads that kit from synthesis on, so its placement and global-route estimates take the raised per-layer values times the flow's calibration of 1.2 against extraction, which is 1.32 on M1 to M3 and 1.38 on M4 to M7 of the platform's values.

.. figure:: compact/congestion.png

   Congestion of the derivative's global route in run 032, drawn by ``make compact-congestion-picture`` in the colours of the release's picture.

Routed
~~~~~~

The derivative's first build (run 036) kept this arrangement through detailed routing with no violation and no overflow. It failed sign-off on timing and clock slew, for the causes that the record traces to its post-route rounds (``runs/036_compact_first_build.rst``).

Run 038, with the post-route rounds of commit c5cb37e, routed the same arrangement with no violation. Its routed database up to the route equals run 036's, and its congestion picture, drawn again, equals the one above byte for byte. It passed ``signoff run --record`` (``SIGNOFF PASS delphinium_mmu_compact: 28 passed``), and its own skew check failed at 87.1 ps at SS (``runs/038_compact_build.rst``).

Run 039 adds the last round's push toward the latest sink (commit 02ef212). Its databases up to the second post-route round equal run 038's byte for byte. It passes ``signoff run --record`` (``SIGNOFF PASS delphinium_mmu_compact: 28 passed``) and every own check, with a skew of 63.3 ps at SS and 58.7 ps at FF, and 69.1% utilization of the core (``runs/039_compact_build.rst``). Its routed layout, drawn by ``make compact-routed-picture``:

.. figure:: ../runs/039_routed_compact.png

   The derivative routed, run 039. It passes sign-off and every own check. Release 1.2's run 042 rebuilt the same final database and drew the same picture, byte for byte.

The densest wiring lies over the array's west column and the channel beside it, between the walker's logic in the west strip and the macros, as in runs 036 and 038 (``runs/036_routed_compact.png``, ``runs/038_routed_compact.png``).
