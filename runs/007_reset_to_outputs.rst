Run 007: placement flow of commit ba1f860 on the design of run 004
==================================================================

Run 006's design (12 walk trackers) was placed again after three changes to the flow: M8 and M9 straps every 10.8 um instead of 21.6 um, input port buffers added after the scan chains are stitched, and ``repair_design`` with a 10% margin on slew and capacitance.

The grid change followed a static analysis of run 006's placement in OpenROAD, with 3 mW on each 256x64 and 64x256 macro, 1.5 mW on each 128x64 and a toggle rate of 0.2 at the slow corner. Regenerated on the placed design, the grid dropped 0.79% of VDD with straps every 21.6 um, 0.56% with M5 straps every 2.7 um and 0.42% with M8 and M9 straps every 10.8 um. The same analysis run directly on run 006's database, after ``report_power``, gave 3.61% for the unchanged grid, and the cause of that difference was not found. These figures are estimates. The drop that counts is sign-off's, on the routed design at the typical corner with the workload's activity.

::

    placed timing
    worst slack max 3.0
    tns max 0.0
    worst slack min 12.7
    slew, capacitance and fanout violations: 5 0 0

Setup is met, but the worst paths are no longer in the walker:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
   * - 3.0
     - ``core_reset_sync.reset_n_out``
     - ``core1_rsp_valid``
   * - 50.5
     - ``core_reset_sync.reset_n_out``
     - ``core0_rsp_valid``
   * - 58.4
     - ``core_reset_sync.reset_n_out``
     - ``core3_rsp_valid``
   * - 59.8
     - ``core_reset_sync.reset_n_out``
     - ``core0_req_ready``
   * - 77.3
     - ``walker.misses.slot[5].entry_assigned``
     - ``walker.misses.link[142]``

``coreN_rsp_valid`` and ``coreN_req_ready`` are gated by the synchronized core reset after their registers, so the reset's fanout tree and 440 ps of output budget share one cycle. The ports should be driven by their registers alone, with the reset acting on those registers. The walker path is the same as in run 004 and keeps 77 ps.

Five slew violations of up to 5.5 ps remain after legalization, on nets whose scan-input loads were added by stitching after global placement. Placed cells: 51,431. In runs 004 and 006 the reset paths had more slack than the walker's, so their slack follows where the placer puts the reset's fanout tree, and it is no margin to rely on.
