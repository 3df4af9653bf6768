Run 033: the derivative routed, and its first post-route rounds
===============================================================

Trial A of run 032 (``realm_context`` below the west pins) taken on from its global route through detailed routing and the post-route rounds, at 4 threads, in ``build/compact``. It is a trial, not a build from one commit: the scripts changed between its stages, as below, so its figures show where the derivative stands and what the next clean build must carry, and no figure of it is a sign-off result.

Detailed route
--------------

The route stage of commit 145dde4 (``make compact-route``) routed the derivative with no violation left, in 70 minutes at 4 threads. The violations after each of the router's iterations were 37,271, 8,588, 7,359, 448, 20, 12, 12 and 0, against 34,267 after the first of run 030's iterations for the released outline. Before the post-route stage, the wires extracted with the updated kit's rules read::

    routed
      slow setup    57.1 ps  tns       0.0 ps  hold    14.6 ps
      typical setup   217.0 ps  tns       0.0 ps  hold     4.8 ps
      fast setup   285.1 ps  tns       0.0 ps  hold   -10.9 ps
    slew and capacitance violations: 28 0

The stage was not run again after commit 3569ea4 had added two lines of the floorplan check's settings to ``flow/settings.tcl``, which every stage reads, so ``make`` took the clock tree and the route as out of date. The clock-tree stage was run again from the placement of that commit and gave a ``6_cts.odb`` equal to the first, byte for byte, and the fingerprint of the route stage was then written again by hand for the new settings file, whose added lines only the floorplan check reads. A clean build runs every stage.

Post-route round 1, first attempt
---------------------------------

The derivative's post-route stage reads the placement estimate and then the extracted wires of SS, TT and FF before the constraints, and repairs slew and capacitance with each corner as the command scene at a margin of 15%. Its first attempt stopped after the clock tuning::

    [ERROR EST-0104] inconsistent parasitics state
    Error: postroute.tcl, 88 EST-0104

A session on the same routed database reproduced it (``estimate_parasitics -placement``, ``read_spef`` at each corner, the constraints, one clock buffer resized through the database, then ``repair_design``): the repair stops on EST-0104, and with the estimate and the extracted wires read again after the resize it runs. The clock tuning resizes and splits clock buffers through the database, so commit 7fdd824 reads both again after it. The electrical step of the ECO had not met this, because nothing edits the netlist between its reading of the wires and its ``repair_design``.

Post-route round 1, second attempt
----------------------------------

The second attempt ran to its route. ``repair_design`` found 15 slew violations at SS and inserted 23 buffers in 15 nets, and found one at TT and one at FF, where it inserted no buffer; the hold repair inserted 14 buffers for 40 endpoints::

    repaired
      slow setup    57.1 ps  tns       0.0 ps  hold    16.3 ps
      typical setup   217.0 ps  tns       0.0 ps  hold    11.5 ps
      fast setup   285.1 ps  tns       0.0 ps  hold     5.0 ps
    slew and capacitance violations: 28 0

The 28 pins over their slew limit did not move. A session on the routed wires listed them: most are scan-enable pins of clock gates and flops of ``walker.misses`` (474.7 ps at SS at ``clone_1_walker.misses.inferred_gate_23/SE``), the port ``scan_en`` itself at 321.4 ps, and four AHB-slave pins at 321 to 322 ps. ``repair_design`` skips a net that case analysis holds constant, and the constraints of mode ``func`` hold ``scan_en`` at 0, so its tree was never repaired after placement. Placement releases ``scan_en`` for its repair for the same reason. Commit 7fdd824 does so in the derivative's post-route repair as well; round 1 had already passed its repair when it was made, so the change first acts in round 2.

Post-route round 1 routed at the third attempt. The first stopped on DRT-1231 at ``walker.tracker[9].walk.aux_permission[0]$_DFFE_PP_/SE`` within a minute, the second at ``walker.misses.slot[13].entry_vmid[5]$_DFFE_PP_/D`` after a full route of 22 minutes, and the third, with the nets near both pins routed afresh, finished with no violation.

Post-route round 2
------------------

Round 2 ran with commit 7fdd824's post-route stage, on round 1's extracted wires::

    routed
      slow setup    59.1 ps  tns       0.0 ps  hold    13.3 ps
      typical setup   215.2 ps  tns       0.0 ps  hold    -4.6 ps
      fast setup   283.5 ps  tns       0.0 ps  hold   -25.6 ps
    slew and capacitance violations: 46 0

The clock tuning took setup at SS to +35.3 ps. With ``scan_en`` released, ``repair_design`` found 24 slew violations at SS and inserted 23 buffers in 24 nets, then found 5 at TT and 5 at FF. The hold repair inserted 7 buffers for 43 endpoints::

    repaired
      slow setup    35.3 ps  tns       0.0 ps  hold    18.5 ps
      typical setup   213.4 ps  tns       0.0 ps  hold    13.9 ps
      fast setup   282.1 ps  tns       0.0 ps  hold     5.5 ps
    slew and capacitance violations: 5 0

Five pins stay over their slew limit after the repair that is meant to leave every pin 15% under it. ``repair_design`` finds violations at TT and FF that it does not mend, as it left ``net13228`` of the ECO (run 031), whose slew came from its routed resistance; that these five are of the same kind is likely but was not shown. The ECO mends such nets with its electrical step, which moves the far loads of the buffer to a new buffer among them; the derivative's post-route stage has no such step yet, and the hold-only round 3 repairs no slew.

Round 2 routed at its first attempt.

Post-route round 3
------------------

Round 3 mends hold alone, on round 2's extracted wires. The route of round 2 had moved hold at FF from +5.5 to -27.2 ps::

    routed
      slow setup    31.9 ps  tns       0.0 ps  hold    -6.7 ps
      typical setup   213.4 ps  tns       0.0 ps  hold   -18.1 ps
      fast setup   281.9 ps  tns       0.0 ps  hold   -27.2 ps
    slew and capacitance violations: 10 0

It inserted 47 hold buffers for 227 endpoints, timed with the placement estimate of their new nets::

    repaired
      slow setup    31.9 ps  tns       0.0 ps  hold    19.6 ps
      typical setup   213.4 ps  tns       0.0 ps  hold    15.5 ps
      fast setup   281.9 ps  tns       0.0 ps  hold    10.0 ps
    slew and capacitance violations: 10 0

Ten pins are over their slew limit on round 2's wires, the worst at ``walker.misses._21668_/A`` with 354.4 ps at SS and ``ahb_slave._4876_/C`` with 325.2 ps at FF. Most lie in ``walker.misses``, driven by logic gates rather than buffers.

The ECO's electrical step on the derivative
-------------------------------------------

To see whether the ECO's electrical step would close slew on the derivative, ``eco/eco_electrical.tcl`` ran, as the ECO runs it (margin 10%, SS, TT and FF loaded), on a copy of round 2's database and extracted wires in a folder of its own, with the derivative's settings and the updated kit, at 4 threads, beside round 3. ``repair_design`` found 7 violations at SS, inserted one buffer and resized one cell, then found 5 at TT and 5 at FF; the load split moved 9 far loads of ``net3466`` (a ``BUFx16f`` with 43 pins) and left 13 pins between 291 and 308 ps whose drivers are logic gates. The hold repair inserted 155 buffers. On the placement estimate of the changed nets no pin was left over its limit, one over 304 ps and 13 over 288 ps::

    slew and capacitance repaired (changed nets estimated from placement)
      slow    setup    31.9 ps  hold    -6.7 ps
        worst slew: walker.misses._20746_/C               320.0  308.2   11.8 (MET)
    ...
      pins over their slew or capacitance limit: 0 0
      pins over 320 ps of slew at any corner: 0
      pins over 304 ps of slew at any corner: 1
      pins over 288 ps of slew at any corner: 13

The step's route finished at its first attempt with no violation. On its extracted wires, read at SS, TT and FF as sign-off reads them (``report_check_types -max_slew -violators`` after the SPEF and the constraints), no pin is over its slew limit at any corner. Setup and hold on those wires were not read. The derivative's next build therefore runs the electrical step after its hold round, as the ECO does, with the derivative's margin.

Round 3 of the trial routed at its first attempt. The run was left to go on to the final stage after this record was written, and nothing past round 3's route is reported here.
