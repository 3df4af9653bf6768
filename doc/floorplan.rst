Delphinium-MMU floorplan
========================

The block is a rectangle of 4:3 whose core holds the standard cells at 54% utilization together with 17 macros. The twelve 256x64 macros of the TLB and the permission cache form an array in the middle, the request and response logic of the four cores lies in a band south of it under the core pins, and the walker with its walk cache and the realm context fills the north. The flow finds every macro by its instance name, so the placement below follows from the scripts in ``flow/`` and the synthesized netlist alone.

Figures in this document come from run 010 (``runs/010_walk_trackers_12_head.rst``), with ``WALK_TRACKERS`` at 12. They rest on the kit's typical-only macro views and on placement estimates of the wires, so they are estimates.

.. figure:: placed.png

   The placed design of run 010, drawn by ``make picture``: macros in green, standard cells in grey, pins in red.

Outline
-------

The core area is the synthesized standard-cell area plus the macro area, over 0.54. Width and height are whole multiples of 2.16 um, the smallest step that is a whole number of rows (0.27 um) and of M4 tracks (0.048 um), and the flow takes the pair nearest both the area and the 4:3 ratio. The die adds 2.16 um on every side for the pins.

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
     - 220.32 x 166.32 um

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
     - 23.76 um high, full width
     - request ports under their pins, arbiter, S4 and S5, response queues
   * - Array
     - x 39.74 to 176.99 um, y 25.92 to 111.12 um
     - twelve 256x64 macros, three channels of 12.22 um
   * - West strip
     - 37.58 um wide
     - AHB slave, command crossing, maintenance
   * - East strip
     - 41.17 um wide
     - walker
   * - North band
     - 53.04 um high
     - realm context, walk cache, walker

The west strip is as wide as the realm context plus 4.32 um, so that the context macro stands clear of the array and faces east into the north band. The walk-cache pair is centred over the middle channel of the array, and its channel of 12.22 um lines up with that channel. Between the array and the walk cache there are 9.84 um of rows.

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

Signals use M1 to M7, and M8 and M9 carry only power. The block's supply pins are the M9 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps, over the macros too
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal straps
     - 0.288 um
     - 5.4 um
   * - M8
     - horizontal straps
     - 1.6 um
     - 10.8 um
   * - M9
     - vertical straps and supply pins
     - 1.6 um
     - 10.8 um

The M5 straps cross every macro and reach its M4 supply bars through vias. M8 runs parallel to M6, so it is fed from the M5 straps by stacked vias, with a cut pitch of 0.078 um that keeps the via spacing rules. The M8 to M9 vias use a cut pitch of 0.114 um.

Placement
---------

Global placement is timing driven at a target density of 0.62. Output buffers are added after it, the 24 scan chains are stitched by location, and input buffers follow. Each constant input then gets its own tie cell, and ``repair_design`` mends slew and capacitance with a margin of 10%, with the scan enable released from case analysis so that it gets a buffer tree. In run 010 the placed design holds 51,970 standard cells besides the tap and end cells, at 56.0% utilization of the core, has no slew, capacitance or fanout violation, and meets setup at the slow corner in mode ``func`` by 50.1 ps with ideal clocks.
