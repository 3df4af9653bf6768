Run 020: placement that repeats
===============================

Placed setup slack differed by 50 ps between two builds of one netlist and flow (+140.4 ps in run 015, +90.6 ps in run 016). Two builds of commit f745736 were made from scratch in two folders at two threads, and their checkpoints were compared stage by stage, netlists as text and databases as DEF.

.. list-table::
   :header-rows: 1

   * - Checkpoint
     - First build against second
   * - ``1_synth.v``
     - 11,754 lines differ, all in the names of 763 internal wires. The 47,579 cells have the same names in the same order, and a comparison that ignores wire names finds the two netlists equal.
   * - floorplan, pins, power grid
     - Components, pins and special nets equal. 610 of the 49,243 nets stand at other places in the net order.
   * - placement
     - 51,140 cells placed elsewhere (median 5.0 um), 1,622 sized otherwise. Placed slack +127.1 ps against +120.3 ps.

The placement log first differs in the residual of the first conjugate-gradient iteration, at an equal wire length. From one floorplan database, placement gave equal DEFs and equal slack in two runs, and at one and at two threads. The order comes from synthesis. Dumps of the design after each synthesis step are equal up to ``opt -purge`` and hold the same lines in another order after the first ``splitnets``, with one thread and with address randomization off alike. The mechanism inside ``splitnets`` was inferred from this and not read in the Yosys source.

``flow/synth.tcl`` now runs ``write_rtlil -sort`` after each ``splitnets``, which leaves the design in name order. Two builds of the fixed flow from scratch gave equal netlists and equal DEFs at every stage, with 47,440 synthesized cells and a placed setup slack of +155.5 ps in both (tns 0, hold +12.3 ps). The netlist was also equal with one Yosys thread and when synthesized from a copy of the repository in another folder. The sort changes the mapping (139 cells fewer), so the better slack is one outcome of the order and not a gain to count on. Placement at eight threads was not compared in this run.

The continuous-integration run on a clean clone of commit 43bd6cb, in another folder and at four threads (``HOME`` empty, ``.ci/run``, 9 steps passed in 13 minutes), wrote a ``1_synth.v`` and a ``5_place.odb`` that are byte for byte those of the build of run 019 in ``build/flow`` at eight threads, with placed slack -23.0 ps, TNS -64.7 ps and hold +13.3 ps in both.
