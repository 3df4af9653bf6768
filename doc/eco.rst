Delphinium-MMU kit update and ECO
=================================

After closure, the kit update withdraws the weakest buffers and inverters of every threshold flavour and every SLVT sequential cell, and raises the wire capacitance per unit length by 10% on M1 to M3 and by 15% on M4 to M7. The frozen design is brought onto the updated kit by an ECO on its final routed database. The RTL and the flow scripts of the frozen design are left as they are, so ``make finish`` still rebuilds the frozen database, and the ECO takes that database as its start.

Kit update
----------

``make kit-eco`` runs ``eco/kit_update.tcl`` in OpenROAD. The script copies the run-time kit of ``make kit`` (``build/kit``, with the layout files of the back end) to ``build/kit_eco`` and edits the copy. Nothing of either kit is committed.

The withdrawn masters follow from one rule, which ``eco/banned_rule.tcl`` holds and which both the kit update and the banned-cell check source. It is applied to the installed kit's Liberty at the typical corner.

* For buffers and for inverters of each flavour, the weakest drive is the highest output drive resistance. Every cell within 10% of it is withdrawn. This takes all four hold buffers ``HB1xp67`` to ``HB4xp67``, which share one output stage, and ``INVxp33``.
* Every sequential cell of the SLVT flavour is withdrawn, flops, latches and clock gates alike.

The rule gives 48 masters, listed in ``doc/banned_cells.txt`` as ``make kit-eco`` printed them. The update removes each of them from the SS, TT and FF Liberty of its flavour and from the LEF of its flavour, and it stops if a master is not found in exactly those four views. The SLVT sequential Liberty files are left with no cell. The withdrawn cell groups are written to ``build/kit_eco/withdrawn`` under library names of their own, for the sign-off's comparison with the frozen design (see below). The GDS and simulation models are copied unchanged.

The capacitance is raised in both views that carry it.

.. list-table::
   :header-rows: 1

   * - File
     - Read by
     - Change
   * - ``setRC.tcl``
     - estimates of the flow and the ECO (``set_layer_rc``, ``set_wire_rc``)
     - Capacitance of M1 to M3 times 1.10, of M4 to M7 times 1.15. The ``-signal`` and ``-clock`` averages span several layers and take 1.15.
   * - ``rcx_patterns.rules``
     - ``extract_parasitics`` of the ECO, the sign-off corners (``rcx`` key)
     - Coupling and fringe columns of every ``OVER``, ``UNDER``, ``DIAGUNDER`` and ``OVERUNDER`` table of metal 1 to 3 times 1.10, of metal 4 to 7 times 1.15. The resistance column and the ``RESOVER`` tables are unchanged.

M8 and M9 carry only power and keep their values.

ECO
---

``make eco`` writes the ECO into ``build/eco`` from the frozen database in ``build/flow``. ``ECO=`` and ``FROZEN=`` name other folders, so a trial can run from a copy. It runs OpenROAD sessions for the frozen timing, the replacement, the repair, each attempt of the detailed route and the finish, then a KLayout stream.

``eco/frozen_timing.tcl`` reads ``8_final.odb`` with the installed kit and reports its timing twice without any edit, first with the installed extraction rules and then with the updated ones on the same wires.

``eco/replace_banned.tcl`` also works on the installed kit, since OpenSTA crashes when it swaps a master that has no Liberty. It replaces every banned instance in place and writes ``eco_replaced.odb``. It then extracts the result with the updated rules and writes one SPEF for each corner. Extraction drops the small patches that the router adds to its wires, so no database is written after it.

``eco/eco.tcl`` works on the updated kit. It reads the replaced database and its SPEF at each corner and reports the timing, then repairs the design and prepares the route:

1. fillers are removed and incremental global routing is started,
2. ``repair_design`` repairs slew and capacitance, ``repair_timing`` repairs setup with a margin of 10 ps and then hold with a margin of 5 ps, with the three scenes of ``eco/scenes.tcl`` loaded (mode ``func`` at SS, TT and FF),
3. every cell that the repair did not touch is locked during ``detailed_placement``, so that only new and resized cells move,
4. the wires of every net whose pins were changed, added or moved, and of every net of a substituted cell, are destroyed, incremental global routing is ended, and the database is written as ``eco_route_global.odb``.

Mode ``shift`` is not loaded in the repair. With both modes in one session, OpenSTA crashes (signal 11 in ``enqueueRefPinInputDelays``) on the port delays that name a reference pin, so the repair sees only mode ``func`` and sign-off judges mode ``shift``.

The detailed route runs through ``flow/postroute_route.tcl`` in sessions of its own, as in the frozen flow's post-route rounds. It starts with the pins that stopped the last round of the frozen flow, whose nets near them lose their wires. An attempt that stops with DRT-1231 names its pin, and the next attempt also routes the nets of every cell within 2 um of it, up to four attempts.

Rounds follow on the extracted wires, at TT and then at FF, twice (``eco/eco_hold.tcl``). Each session loads its corner alone, so that every port delay counts from the register nearest that corner's mean clock arrival, as sign-off takes it. With SS and FF in one session the register is chosen for both, and at FF the ports then read up to 15 ps more hold slack than sign-off gives them (run 022). Each round repairs hold with a margin of 10 ps, legalizes only new and resized cells, and routes the nets it changed in the same way.

The TT round first mends clock slew, which sign-off limits to 60 ps at TT and which the raised capacitance takes over that limit at the far sinks of a few leaves (62.6 ps at 8 pins in run 023). The sinks over 57 ps of each leaf move to a new buffer of the leaf's own size, ``clkbuf_eco_split_N`` on net ``clknet_eco_split_N``, placed at the slow sink nearest their centre and fed from the leaf's own input net, by the procedure that the frozen flow's post-route clock step also uses (``flow/clock_split.tcl``). Upsizing the leaf instead, as the ECO of release 1.0 did, leaves the far sinks on a long net that is routed again once the larger buffer is legalized, and one such net came out at 82.4 ps (run 026). The moved sinks are then clocked earlier than before, by the wire and load of the old leaf, and the flops that they launch lose hold. The FF round therefore comes after the TT round and repairs that hold on wires extracted with the new buffers in place; in the other order, the flow read -7.2 ps of hold at FF after the ECO (run 025). Every sink that moves is named under ``except`` in the ``[frozen]`` table of ``signoff/delphinium_mmu_eco.toml``, with the new buffers, and its reason.

A leaf whose sinks moved is routed again, and its new route can take a sink left on it over the limit (66.4 ps at one sink in run 027), so a second pair of rounds, at TT and then at FF, follows on the wires of the first; its new buffers are numbered after the first pair's. The electrical step below follows the rounds, and ``eco/eco_finish.tcl`` reads its database, ``eco_electrical``.

Every round and the electrical step lock each cell that they leave alone around ``detailed_placement`` and set it back to PLACED after it (``eco/eco_legalize.tcl``), so only new and resized cells move. The log of each says how many cells it added and resized and how many other cells moved (``legalized:``), and ``eco_hold.txt`` in the run record repeats that line.

Each round reads the extracted wires before the constraints, as sign-off does, because the constraints pick the reference register of every port budget by its clock arrival. Read the other way round, the register is picked without wires: once the TT round had moved port-side sinks, the FF round read +7.0 ps of hold where sign-off found -11.2 ps at 363 port endpoints (run 026).

Electrical step
~~~~~~~~~~~~~~~

The rounds load one corner each and repair hold alone, so nothing after them reads signal slew, capacitance or fanout at SS. Run 028 failed sign-off on one pin for that reason: the scan input ``command_crossing.command_vmid[15]$_DFFE_PP_/SI`` read 328.7 ps of slew at SS against the kit's 320 ps. Its net is a scan hop driven straight from the ``QN`` of ``lookup_pipeline.tlb_array.pair0.tag0_q[3]$_DFF_P_`` (``SDFHx1``) 86 um away, with one other load beside the driver and no buffer; its wire, 92.7 um with 77.1 um on M3, is the same in every stage of the ECO. Traced at SS on the databases of run 028, one session for each stage, its slew was 278.9 ps in the frozen design, 305.5 ps once the banned cells were replaced on the raised capacitance, and 305.6 ps after the first route and the first pair of rounds. It rose to 328.7 ps in the TT round of the second pair, whose route ran a placement buffer's net (``net7004``, 18 loads over 80 um) beside the hop: the hop's coupling to that net went from none to 2.0 fF and its wire capacitance from 20.0 to 21.5 fF (SPEF of ``eco_fast`` and ``eco_typical2``). No hold buffer is on that net, and the step named by the pending row was a route, not a placement.

``eco/eco_electrical.tcl`` runs after the last round, on its extracted wires. It loads the three corners as sign-off reads them, each corner's Liberty, then the extracted wires, then the constraints of mode ``func``, and reads the same worst setup and hold as sign-off. It reports the worst slew, capacitance and fanout at SS, TT and FF and the worst setup and hold at each, then:

1. runs ``repair_design`` with a slew and a capacitance margin of 10%, once with each corner as OpenSTA's command scene, since ``repair_design`` judges that scene alone (in a trial on run 028's wires, the run at SS found 19 nets and buffered them; the runs at TT and FF each found one more, the net of step 2, and left it),
2. moves the loads that are still over the margin to a new buffer where their driver is a buffer, since ``repair_design`` finds such a net but leaves it when its slow pins are the far loads of a strong buffer (in the trial: ``wire13230``, a ``BUFx16f`` with 85 loads, at 304.7 ps at FF and 288.2 ps at TT on its far loads). Run 031 traced why (``eco/trace_net.tcl``, ``runs/031_electrical_trials.rst``): the placement estimate, with no vias and the kit's 32.3 Ohm per um, reads that load at 114 to 126 ps, while the routed net, 97 um on four layers around 85 loads in a box of 29.4 x 5.1 um, puts 3.39 kOhm between driver and load and reads 285 to 305 ps, for the same wire capacitance. That fits a net counted from the extracted wires and buffered from the estimate, where it is within its limit; this is inferred from the figures, since OpenROAD's source is not on this machine and was not read. The loads move to a new buffer of the driver's master, ``eco_load_split_N`` on net ``net_eco_load_split_N``, placed at the load nearest their centre and fed from the driver's own input net by the procedure that splits a clock leaf (``flow/clock_split.tcl``), so every path keeps its depth,
3. runs ``repair_timing -hold`` with a margin of 10 ps on all three corners, since a buffered net is faster than the slow wire that it replaces (in the same trial a repeater on the wire from ``walker.fill_tlb_data[41]`` took hold at a macro data input to -28.7 ps at FF, and this repair brought it back to +10.0 ps),
4. reports the same figures again, legalizes the new and resized cells alone, and removes the wires of every net that changed, for a detailed route in sessions of its own as in the rounds.

Nets that the repair changes are timed from a placement estimate of their wires, with the flow's scaled wire values, and every other net keeps its extracted wires: ``estimate_parasitics -placement`` runs before the SPEF is read. Without it the resizer timed a new net by wire-load models (EST-0027), which the kit's Liberty does not have, so a new net had no wire at all; the hold rounds still do so.

The margin of 10% takes each pin to 288 ps of slew or less. It is derived from what can move a pin's slew after the step:

* On a net that the step leaves alone, the step reads what sign-off reads: the flow's extraction with the updated rules gave the hop above 328.7 ps at SS, as sign-off did.
* The step's own route can run a new wire beside such a net. The only such rise on record is the hop above: +23.1 ps, 7.6% of its 305.6 ps, from 1.5 fF more wire capacitance (7.1% of its 21.2 fF).
* A net that the step changes is timed from an estimate of its wire until it is routed and extracted. The finish reports every corner again on the extracted wires, and the run record compares the two.

A margin of 10% (32 ps at 320 ps) covers the rise on record with 2.4 points to spare for the estimate of the changed nets; a pin that the step leaves at 288 ps must then gain 11% before the route can take it over the limit. The same 10% applies to capacitance, whose rise on record was 7.1%. Run 031 then measured the rise at every pin of run 029 at 200 ps or more whose own net kept its wire (``eco/slew_dump.tcl`` and ``eco/slew_shift.py``, ``runs/031_electrical_trials.rst``): across the four hold rounds, 99% of about 4,000 such pins at SS moved by 1.1% or less, but two nets rose by 12.7% and 14.7% at SS, from 2.9 and 2.5 fF more coupling to a new neighbour (the second one a wire of the electrical step's own repeaters). The 10% margin therefore covers almost every pin but not the largest rise measured: a pin left at 288 ps with such a neighbour would reach about 330 ps. It held in run 029 because both large rises were on pins far under the limit (205 and 263 ps). A margin that covers the largest rise measured would be 15%, or the step would read the wires again after its own route and repair what went over; neither is in the flow, and sign-off's reading of the final wires is the judge. Neither the kit's Liberty nor the constraints set a fanout limit, so the step has no fanout to repair, and its log says so for each corner.

``eco/eco_finish.tcl`` then places fillers, connects the supplies, writes the database, DEF and netlist as ``8_final.*``, extracts the design with the updated rules and writes one SPEF for each corner.

``flow/stream.py`` then writes ``8_final.gds`` from the DEF with the updated kit's LEF, in which a banned master left in the DEF would find no view.

The end of ``logs/4_finish.log`` holds the record of the run: the banned instances replaced, the cells added, removed, resized and moved, the nets rerouted, and the slack at each corner at four points (frozen, frozen with the new capacitance, banned cells replaced, after the ECO), the lines of each hold round and of the electrical step, and the worst slew, capacitance and fanout at each corner on the final extracted wires. The finish reads the extracted wires before the constraints, as sign-off does.

Replacing the hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair of the frozen flow used the kit's hold buffers, and 2,801 of them (2,328 ``HB2xp67`` and 473 ``HB4xp67``, all RVT) are in the frozen database of run 021. No legal cell has their delay. Each one is swapped for the legal buffer of the same flavour with the same width and pin names, ``BUFx2`` for ``HB2xp67`` and ``BUFx4`` for ``HB4xp67``, and hold is then repaired again with legal cells only where an endpoint misses.

The swap keeps every cell in its site, so the rows need no legalization for it. Every net of a substituted cell is nevertheless routed again. A substitute has access points of its own, and the router stops (DRT-1231) on an old wire that meets the new pin elsewhere, even where its via still lands on the pin (``runs/021_postroute_rebuild.rst``). Removing the hold buffers and repairing hold from scratch would instead reroute the same nets and place a new set of buffers among cells that are locked.

The substitutes are faster, so hold loses margin. The figures below are interpolated from the kit's RVT Liberty at 20 ps input slew and 1 fF load, as the mean of rise and fall delay.

.. list-table::
   :header-rows: 1

   * - Cell
     - Width (um)
     - Delay at SS (ps)
     - Delay at FF (ps)
   * - ``HB2xp67``
     - 0.270
     - 53.0
     - 27.6
   * - ``BUFx2``
     - 0.270
     - 29.9
     - 16.9
   * - ``HB4xp67``
     - 0.378
     - 93.9
     - 46.1
   * - ``BUFx4``
     - 0.378
     - 38.1
     - 21.6

A withdrawn inverter ``INVxp33`` would become ``INVxp67`` and an SLVT sequential cell its LVT twin, both of the same width. The frozen design holds neither.

Sign-off of the ECO
-------------------

``signoff/delphinium_mmu_eco.toml`` includes the same locked limits as the frozen design and copies its modes, port budgets, macros, inserted scan, allowed structures and crossings. The level is the ECO with the mend of its RTL (`Functional ECOs`_). It differs in these settings.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - ``files.synth``
     - the mended frozen design's final netlist, the reference for equivalence
   * - ``files.odb``, ``files.gds``
     - the mended ECO's database and GDS
   * - ``[frozen]``
     - start at the ECO's final database, keeping ports, pins, pin order, outline, clock tree and placement
   * - ``[[corner]]`` SS, TT, FF
     - Liberty of the updated kit, and its extraction rules as ``rcx``
   * - ``extra_lib`` of each corner
     - the withdrawn cells' Liberty, which equivalence needs to read the reference netlist
   * - ``[platform]``
     - the updated kit's LEF, without the withdrawn masters

Without the withdrawn cells' Liberty, equivalence cannot read the function of the hold buffers in the frozen design's netlist. The updated LEF under ``[platform]`` and the banned-cell check keep those cells out of the ECO itself. Up to release 1.3 the level judged the ECO's own database, with the frozen final netlist as the reference and a ``[frozen]`` table that kept the frozen design's logic, ports, pins, pin order, outline and clock tree, and that table passed in every release (runs 030, 042 and 045).

The folders are ``[vars]`` of the file (``fix``, ``fixflow``, ``eco``, ``kit``), and ``make eco-signoff`` sets them from ``FIX_ECO``, ``FIX_FLOW``, ``ECO`` and ``KIT_ECO``.

Equivalence
~~~~~~~~~~~

The ECO netlist is proven equal to the frozen one by the ``equiv`` check, with the mend in both, which matches the registers of both netlists by name and compares, for each register and each output, its next-state function over the matched register outputs and the inputs. This follows "A Novel Framework for Logic Verification in a Synthesis Environment" (Kunz, Pradhan and Reddy), Section IV. A cut through both circuits is permissible if the equivalence of the partitions on the output side implies the equivalence of the circuits, and cutting only through nodes that have an equivalent node in the other circuit meets that criterion. Here the cut runs through the registers and the macro pins, which keep their names across the ECO. Each matched pair becomes a pseudo-input of both partitions, so the logic between two cuts is compared alone, and the equivalence of every such partition implies that of the two netlists from matching start states.

The same section notes that the converse does not hold. Two partitions can differ only under combinations of pseudo-inputs that the circuits never reach, which is a false negative. The check therefore fails on any point that it does not prove, and a point is never taken as equal because it was left undecided. The ECO changes no logic, only buffers, cell sizes, cloned gates and swaps of like pins between registers, so every partition of the ECO netlist should match its frozen counterpart directly.

Own checks
~~~~~~~~~~

``make eco-signoff`` runs ``signoff run`` on the ECO configuration into ``build/signoff/eco`` and then ``make eco-checks``, which judges the mended ECO database in ``build/checks/eco``.

.. list-table::
   :header-rows: 1

   * - Check
     - Judges
     - Bad case
   * - ``check-banned``
     - no instance of a withdrawn master, with the rule applied to the installed kit
     - ``tests/cases/banned_masters.tcl``
   * - ``check-frozen-names``
     - every register and macro of the frozen database is in the ECO database under its name and of its kind
     - ``tests/cases/renamed_register.tcl``
   * - ``check-scan``, ``check-skew``, ``check-crossing``, ``check-slvt``, ``check-idle-power``, ``check-utilization``
     - the frozen design's own targets, on the ECO database, its SPEF and the updated kit's Liberty
     - those of ``make check-faults``

``make fault-frozen-names`` runs the names check on its bad case, which it must fail, and ``make eco-faults`` plants both bad cases in the ECO's own database. The checks judge ``$(FIX_ECO)/8_final.odb`` as it stands. The banned-cell check reads the installed kit on purpose, because the rule applied to the updated kit would find a new weakest cell. The idle-power check extracts with the platform's own rules whatever the kit, so its figure for the ECO rests on the capacitance before the update.

Functional ECOs
---------------

A functional ECO changes a level's function on its routed database, with every placed cell of that start kept where it is. The RTL and testbench stay as released: the change is a patch in ``eco/`` that make applies to copies of ``rtl/`` and ``tb/`` in the level's folder, where ``eco/patched_design.py`` writes the level's design file. The patched sources are synthesized with the release's script and settings on the level's kit, so every register keeps its released name, and that netlist is the target of the patch. ``eco/functional.mk`` writes the rules of each such level from one template, ``functional_level``.

.. list-table::
   :header-rows: 1

   * - Level
     - Folder and targets
     - Start
     - Kit
     - Patches
     - Cell prefix
   * - ``delphinium_mmu``
     - ``build/fix/flow``, ``make fix-flow``
     - frozen design, ``build/flow``
     - installed
     - ``eco/fix_rtl.patch``
     - ``fix_patch``
   * - ``delphinium_mmu_eco``
     - ``build/fix/eco``, ``make fix-eco``
     - ECO, ``build/eco``
     - updated
     - ``eco/fix_rtl.patch``
     - ``fix_patch``
   * - ``delphinium_mmu_compact``
     - ``build/fix/compact``, ``make fix-compact``
     - derivative, ``build/compact``
     - updated
     - ``eco/fix_rtl.patch``
     - ``fix_patch``
   * - ``delphinium_mmu_r1``
     - ``build/r1``, ``make r1``
     - ECO, ``build/eco``
     - updated
     - ``eco/r1_rtl.patch``, ``eco/r1_tb.patch``, ``eco/fix_rtl.patch``
     - ``r1_patch``

``eco/fix_rtl.patch`` mends two faults of the released RTL that every level shares (``doc/design_review.rst`` rows 29 and 30, the specification's sections Walker and Command crossing). It adds no register, so no patch needs a flop, a scan cell or a clock-tree change. Revision r1 (opcode 6 and the ``REVISION`` register, see ``doc/interface.rst``) is built from the ECO with its own patches and the mend together.

Patch
~~~~~

``eco/netlist_patch.py`` compares the start's final netlist with the target and writes the patch as JSON for the OpenROAD script that applies it. The method is the cut at internal equivalent points of "A Novel Framework for Logic Verification in a Synthesis Environment" (Kunz, Pradhan and Reddy), sections III and IV.

The netlists are first matched by name. Their shared sources are the primary inputs with ``scan_en`` held low, the register outputs, the macro output pins and the lockup latch output. A register source is the value that its D pin sampled, so Q and QN masters agree. The compare points are the data and asynchronous pins of the registers, the ENA pins of the clock gates, the macro input pins and the primary outputs except ``scan_out``, which is stitched after synthesis. A register, clock gate, macro or port found in one netlist only stops the script, except a clock gate that the start's tree cloned, named ``clone_N_ORIGINAL``, whose enable is compared with the original's in the target (24 in the derivative). Cells are evaluated from their Liberty ``function``.

Both netlists are simulated with the same 4,096 random source vectors, in eight rounds of different one-density so that wide equality compares also switch. A compare point whose signatures differ is a changed point. The other compare points are proved in one ABC run (``&fraig -x``, with ``dsat`` on the outputs that it leaves open), and a disproved one is a changed point too.

Every target net whose signature equals that of a start net, or its complement, is a candidate match. A constant of the target is matched to a tie cell's output, never to a constant literal, which is no net of the layout. From each changed point the script walks back through the target's cone and stops at the nearest nets with a candidate, equal polarity first, and among candidates of one function it takes the one nearest in the hierarchy, since a copy in another unit, such as a buffered reset, is placed far from the patch. The matches at this cut are proved in ABC. A failed match is dropped and the cone grows past it in the next round. The target's cells above the cut are copied as ``PREFIX_N`` driving ``PREFIX_net_N``, and an inverted match costs one inverter. The changed pins are reconnected to the copies, and start logic and buffers that then drive nothing are removed. Registers, clock gates, latches, macros and clock-tree cells are never removed.

Each proof covers the whole cone from the shared sources, not the cut circuit alone. The nets of the cut are never free inputs of a proof, so the false negatives of section VI of the same paper cannot occur. Last, the patched netlist is built in memory and every compare point of it is proved equal to the target's. ``--check PATCH.json`` runs only this proof. The script refuses two spoiled inputs of its own (``make r1-patch-cases``): r1's netlist with the register ``ahb_slave.write_phase`` renamed (``tests/cases/r1_renamed_register.sh``), and the generated patch with one cell's master swapped for its complement (``tests/cases/r1_spoiled_patch.sh``), which fails the in-memory proof.

.. list-table::
   :header-rows: 1

   * - Netlists compared
     - Compare points
     - Changed points
     - Patch
   * - ECO and r0's synthesis on the updated kit
     - 12,695
     - 0
     - none
   * - ECO and r1's synthesis, without the mend (run 043)
     - 12,695
     - 19
     - 198 new cells (16 of them inverters), 19 reconnections, 80 removed cells
   * - frozen design and the mended synthesis on the installed kit (run 046)
     - 12,695
     - 28
     - 87 new cells, 28 reconnections, 64 removed cells
   * - ECO and the mended synthesis on the updated kit (run 045's ECO)
     - 12,695
     - 28
     - 87 new cells, 28 reconnections, 64 removed cells
   * - ECO and r1's synthesis with the mend (run 045's ECO)
     - 12,695
     - 47
     - 304 new cells, 47 reconnections, 150 removed cells
   * - derivative and the mended synthesis on the updated kit
     - 12,719, with 24 cloned clock gates
     - 28
     - 87 new cells, 28 reconnections, 64 removed cells

The mend's 28 changed points are the D pins of ``running``, ``settle_count``, ``command_start`` and ``command_abort`` in the command crossing and of the 24 bits of the walker's two tracker reservations, ``queued_reserve`` and ``direct_reserve``. r1's 19 are the D pins of ``error_phase``, ``ahb_hreadyout``, ``ahb_hresp``, ``error``, the three ``request_opcode`` bits and ``ahb_hrdata[0]`` in the AHB slave, ``request`` and ``command_busy`` in the command crossing, the six ``way_clear`` registers of the TLB and the permission cache, the walker's ``sweep_mark``, and bits 1 and 2 of ``maintenance.scope_kind``. ``command_busy`` is the crossing's waiting flag, which the same accepted command sets together with ``request``. ``scope_kind`` takes kind 0 for a range whose first page lies above its last, which r1 scans with no scope (``doc/interface.rst``). No clock gate, output or macro input changes in either. A run takes about 10 seconds on one core.

Layout
~~~~~~

``eco/patch_apply.tcl`` reads the start's final database, removes the fill, creates the patch's nets and cells, reconnects the changed points and removes the listed cells, stopping if a removed cell still drives a cell that stays. Each new cell starts at the mean position of the placed pins on its nets, and ``detailed_placement`` legalizes it with every start cell locked (``eco/eco_legalize.tcl``). Only nets whose pins changed lose their wires, and incremental global routing routes them. The detailed route runs in sessions of its own with the retry of the post-route stage (``flow/postroute_route.tcl``), and ``patch_routes.txt`` in the level's folder records the attempts of each route.

The route moves neighbouring wires, and the ECO database keeps only +8.1 ps of hold at FF and 288.0 ps of worst slew at SS. The ECO's electrical step therefore follows on the extracted wires of the patch's route (``eco/patch_electrical.tcl``): with SS, TT and FF loaded it repairs slew and capacitance to 90% of their limits, moves the far loads of strong buffers, and repairs hold with a 10 ps margin, as ``eco/eco_electrical.tcl`` does for the ECO. The patch's cells keep the sizes of the target's synthesis and sit where their nets meet, so their long wires also cost setup: after r1's patch route, the way clears missed setup at SS by 9.0 ps behind a patch inverter that drove 19 fF (run 043). The step therefore also repairs setup, with a margin of 20 ps, ahead of hold.

The step may resize a start cell but never moves one. Every start cell is locked in place through the legalization, and a resized one that would overlap a start neighbour gets its old master back. ``dont_touch`` on the start cells would keep them from resizing, but it also stops the resizer from buffering in front of their pins (RSZ-3006 on the patch net into ``walker.sweep_mark``). The step's own route follows with the same retry, and ``eco/patch_finish.tcl`` places fill and writes the final database, DEF, netlist, SPEF and timing reports.

Run 043 (``runs/043_r1_build.rst``) built r1 without the mend this way, with the scripts then named ``eco/r1_*``. The patch's route stopped twice on DRT-1231 at untouched pins and routed at its third attempt, and the electrical step's route at its first. The step found 16 pins over 320 ps of slew, the worst 479.4 ps at SS on the patch net into ``walker.sweep_mark``, and left none over 288 ps. Its slew repair inserted 15 buffers on 7 nets and resized 2 cells, its setup repair inserted 1 buffer and resized 36 cells (34 of them to another threshold flavour), and its hold repair inserted 4 buffers, 21 new cells in all. 29 start cells were resized, one of which got its old master back for want of room, and no start cell moved.

.. list-table::
   :header-rows: 1

   * - Figure of the ``frozen`` check
     - r1 without the mend, run 043
   * - cells added
     - 219 (198 of the patch, 21 of the electrical step)
   * - cells removed
     - 80, each listed under ``except``
   * - cells resized
     - 28
   * - cells moved
     - 0
   * - nets rerouted
     - 1,036

The mend was laid out the same way on all four levels (runs 046 to 049, ``runs/046_fix_frozen.rst`` and ``runs/047_mended_levels.rst``). Every route ended at its first attempt with 0 violations. After the patch's route SS setup was +24.4 ps on the frozen design, -2.0 ps on the ECO, -32.5 ps on the derivative and -98.0 ps on r1, whose patch nets into the walker's reservation bits reached 461.5 ps of slew. The electrical step left every level with setup and hold met at SS, TT and FF and no pin over 320 ps of slew.

.. list-table::
   :header-rows: 1

   * - Figure of the ``frozen`` check
     - Frozen design (046)
     - ECO (047)
     - Derivative (048)
     - r1 (049)
   * - cells added
     - 119
     - 104
     - 92
     - 362
   * - cells removed, each listed under ``except``
     - 64
     - 64
     - 64
     - 150
   * - cells resized
     - 0
     - 1
     - 5
     - 4
   * - cells moved
     - 0
     - 0
     - 0
     - 0
   * - nets rerouted
     - 448
     - 335
     - 335
     - 1,123

Configuration
~~~~~~~~~~~~~

Each level's configuration includes its locked limits. Its ``[frozen]`` table takes the start's final database and keeps ``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and ``placement``, with the removed start gates listed under ``except`` and their reason. ``logic`` is not kept, since the change is functional. ``files.synth``, the reference of ``equiv``, is the level's target, except for the ECO level, whose reference is the mended frozen design's final netlist, so that the ECO netlist is still proven against the frozen one. The names check of the ECO level compares the mended ECO database with the frozen design's, and that of r1 with the ECO's.

The ``except`` lists come from the patch of each level's start, and a start that routes differently gives other gate names. They were taken from run 045's databases, whose sign-off figures equal those of releases 1.1 and 1.2. Their DEF and netlists could not be compared with those releases', whose build folders were lost with the machine.

Runs
----

Run 022 (``runs/022_eco_first.rst``) was the first ECO to reach a routed database, GDS and a sign-off verdict. Run 023 (``runs/023_eco_hold_rounds.rst``) added the hold rounds at FF and at TT, and run 024 (``runs/024_release.rst``) repeated it from a clean checkout as the ECO of release 1.0. Runs 025 to 028 (``runs/025_eco_clock_split_first.rst``, ``runs/026_eco_clock_split.rst``, ``runs/027_eco_clock_split_read_order.rst``, ``runs/028_eco_second_rounds.rst``) brought the leaf split, the order of the rounds and the order of reading described here. Run 029 (``runs/029_eco_electrical.rst``) traced run 028's slew miss, added the electrical step, and was the first ECO of the scripts after release 1.0 that ``make eco`` built from a checkout with no command run by hand; its sign-off ended ``SIGNOFF PASS delphinium_mmu_eco: 29 passed``. On its extracted wires no pin is over 288 ps of slew at any corner (worst 288.0 ps at SS), so the 10% margin held through the step's route. Run 030 (``runs/030_release.rst``) is the release run of release 1.1: one ``make signoff`` of commit 47085c4 from a fresh clone and an empty build folder rebuilt the ECO with the same scripts, and its DEF, netlist, extracted wires and record of rounds equal run 029's; ``signoff run signoff/delphinium_mmu_eco.toml --release`` ended ``SIGNOFF PASS delphinium_mmu_eco: 30 passed``, and ``make eco-views`` wrote the ECO's hand-off views (GDS, LEF, netlist, Liberty and SPEF of SS, TT and FF, and the SDC of modes ``func`` and ``shift``) in ``build/eco/views``. Run 031 (``runs/031_electrical_trials.rst``) ran the electrical step again at 4 threads with the same result, traced why ``repair_design`` leaves a net like ``net13228``, and measured how far a rerouted neighbour moves a pin's slew (above).

Run 043 (``runs/043_r1_build.rst``) built and recorded revision r1 step by step, and run 044 (``runs/044_r1_one_command.rst``) built it again with one ``make r1-signoff`` from a fresh clone and copies of the ECO level's build, with the same DEF, netlist, wires and GDS but for dates, and passed sign-off with ``record``. Run 046 (``runs/046_fix_frozen.rst``) built the frozen design with the mend from run 045's frozen database, and runs 047 to 049 (``runs/047_mended_levels.rst``) the ECO, the derivative and r1 with the mend from run 045's ECO and derivative. Each passed ``signoff run --record`` and every own check.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make kit-eco``
     - the updated kit in ``build/kit_eco``, and the list of withdrawn masters
   * - ``make eco``
     - the ECO database, netlist, SPEF of each corner and GDS in ``build/eco``
   * - ``make eco-signoff``
     - the mended ECO and its views, ``signoff run signoff/delphinium_mmu_eco.toml`` and the level's own checks
   * - ``make eco-checks``
     - the own checks alone, on the mended ECO database
   * - ``make fault-frozen-names``
     - the names check on its bad case
   * - ``make eco-faults``
     - the banned-cell and names checks on their bad cases, planted in the ECO database
   * - ``make LEVEL-src``, ``LEVEL-synth``, ``LEVEL-patch``
     - for ``LEVEL`` ``fix-flow``, ``fix-eco``, ``fix-compact`` or ``r1``: the patched sources and design file, their synthesis, and the patch, in the level's folder
   * - ``make LEVEL``, ``LEVEL-views``, ``LEVEL-picture``
     - the level's final database, netlist, SPEF and GDS, its hand-off views, and the plan of its block with the patch's cells and nets
   * - ``make full-signoff``, ``compact-signoff``
     - the mended frozen design or derivative, its views, sign-off and own checks (``make full-checks``, ``compact-checks``)
   * - ``make r1-signoff``
     - r1's hand-off views, ``signoff run signoff/delphinium_mmu_r1.toml`` and its own checks (``make r1-checks``), with ``R1_SIGNOFF_ARGS``
   * - ``make r1-patch-cases``
     - the patch generator on its two spoiled inputs
   * - ``make fix-unit``
     - the mend's unit benches on the mended r0 and r1 sources, which they must pass, and on the released RTL, which they must fail
