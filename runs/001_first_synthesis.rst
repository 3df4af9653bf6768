Run 001: first synthesis of the full RTL
========================================

The RTL as it stood on top of commit 93050aa, with the walker still in the working tree, was synthesized with ``WALK_TRACKERS`` at 16, Yosys's default ABC script for a delay target and no clock-gate inference. The netlist had 77,755 cells for a plan of about 48,000 placed.

::

    77755 2.17E+04 cells
    12000     4374   SDFHx1_ASAP7_75t_L
     9468   414.13   INVx1_ASAP7_75t_R
     2797  203.901   BUFx2_ASAP7_75t_R
     4058  295.828   BUFx2_ASAP7_75t_SL
    11880 1.04E+03   AO21x1_ASAP7_75t_R
    Chip area for module '\delphinium_mmu': 21692.340460

Two parts of the count came from the synthesis script rather than the function. ABC's buffering pass added 7,760 BUFx2 cells for fanout that ``repair_design`` later sizes against the placed wires. About 9,500 registers had an enable, and each carried its own hold multiplexer, which is most of the AO21 and NOR2 cells. The register names showed that these are wide words (tracker state, miss-table entries, staging and payload words) that share one enable per word.

Run 002 measured both changes and the effect of ``WALK_TRACKERS``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 77,755 (17 macros)
   * - Standard-cell area (Liberty)
     - 10,264 um2
   * - Scan flops
     - 12,000
   * - Buffers from ABC
     - 7,760
   * - Inverters
     - 9,747, mostly behind the inverted output of the scan flop

Nothing was placed in this run.
