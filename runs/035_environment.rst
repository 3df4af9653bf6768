Run 035: release 1.1's database and the environment of OpenROAD; sign-off of the derivative's trial
==================================================================================================

Run 034 rebuilt release 1.1's chain with the DEF, netlist and wires of run 030, but with databases that differ from the route stage on, in 1,049 bytes of ``7_global_route.odb`` and 1,497 bytes of ``8_final.odb``. This run finds which records differ and what decides them, and gives the derivative's trial database of run 033 to sign-off, on copies, before the derivative's next build.

Which records differ
--------------------

``flow/pin_access_dump.py`` writes one line for each pin of every instance: the instance's pin-access index and the database id and offset of each preferred access point of the pin. It ran on the databases of runs 030 and 034 (one thread each):

.. list-table::
   :header-rows: 1

   * - Database
     - Lines
     - Lines that differ
     - What differs
   * - ``7_global_route.odb``
     - 342,470
     - 292, the four pins of 73 hold buffers (``hold13058``, ``hold13060`` and others)
     - the pin-access index of the instance (2 and 3 swapped, for example), with the same access points at the same offsets
   * - ``8_final.odb``
     - 1,251,766
     - 227, one pin of each of 227 hold buffers
     - the database id of the access point (10802 against 10812, for example), at the same offset

The hold buffers are those that the route stage's hold repair adds before its incremental global route. Their pin-access patterns are numbered in another order, and every access point lies where it did, so no wire moves, as the equal DEF and SPEF files show. That these records make up every one of the differing bytes was not shown; the dump reads only pin access.

What decides them
-----------------

Every trial below ran the route stage at 10 threads from the ``6_cts.odb`` of the release chain, which equals run 030's byte for byte, and was stopped once it had written ``7_global_route.odb``:

.. list-table::
   :header-rows: 1

   * - Scripts and environment
     - ``7_global_route.odb``
   * - a ``make signoff`` of commit f6aaef2 (the first attempt at this session's build, stopped after the route stage), as run 034
     - equal to run 034's, byte for byte, and so not to run 030's
   * - f6aaef2 through ``make``, with the two variables that commit 145dde4 exports for every level (``LEVEL_SETTINGS``, ``PICTURE_DIR``) not exported
     - equal to run 034's
   * - commit 47085c4, release 1.1's own scripts, run directly with 42 variables in the environment
     - equal to run 034's
   * - commit 47085c4, with ``env -i`` and 8 variables
     - a third database, differing from run 034's (first at byte 33,505,419) and from run 030's (first at byte 681,182)
   * - commit 47085c4, with the same 42 variables and 20 unused ones, 62 in all
     - **equal to run 030's, byte for byte**
   * - commit e51041c through ``make``, whose sessions run with 62 variables (``flow/openroad_env.sh``)
     - **equal to run 030's, byte for byte**

The same scripts and inputs therefore give the same database under any load (the attempt in the first row ran with 19 to 23 threads on 15 cores, run 034 with 14 to 17), and the number of variables in the environment decides which of three databases the route stage writes. Neither the level settings nor the two exported variables changed anything. The environment of run 030's session was not recorded; it held more variables than this session's, as the trials imply.

That the count works through Tcl's table of environment variables is inferred, not shown: Tcl rebuilds a hash table with four times the buckets when it holds three entries a bucket, at 12 and at 48 entries, which puts 8, 42 and 62 variables in three size classes, and a larger bucket array moves later allocations on the heap, where the incremental pin access appears to order new cells by their address. OpenROAD's source is not on this machine, and no trial with 48 to 61 variables was run.

Commit e51041c runs every OpenROAD session of ``make`` through ``flow/openroad_env.sh``, which adds unused ``FLOW_ENV_PAD_N`` variables up to 62, so that a database no longer depends on the caller's environment. Whether the whole chain, post-route rounds and final stage included, then rebuilds release 1.1's final database byte for byte is shown by the chain's next build, not here.

The derivative's trial at sign-off
----------------------------------

The final database of run 033 (a trial whose scripts changed between its stages) was judged on a copy of its folder with ``signoff run signoff/delphinium_mmu_compact.toml -D compact=<copy> -D kit=build/kit_eco -j 4``. It ended ``SIGNOFF FAIL`` on two groups, and every other group that ran passed: lock, size, placement, structure, grid, design, equiv, crossings, lvs, parasitics, slack, corners, power, coverage, bench, routing, macros, ir, rtl, constrained, exceptions, sdc, gatesim and drc.

- ``electrical``: 10 pins over the 320 ps slew limit at SS (worst ``walker.misses._21668_/A``, 354.7 ps) and 4 at FF (worst ``ahb_slave._4876_/C``, 325.2 ps), in both modes. These are the pins that run 033 left.
- ``clocks``: 7 of 10,754 clock pins over 60 ps of slew at TT, worst 107.28 ps at ``walker.misses.page[579]$_DFFE_PP_/CLK``.

All seven slow clock pins are sinks of one leaf, ``clknet_2_2__leaf_clonenet_1_walker.misses._9172_``, with 10 sinks spread over 48 x 24 um. After round 1 its BUFx24 driver gave the far sinks 55 ps at SS. Round 2's clock balancing put a second BUFx24, ``clkbuf_balance_90``, in front of the leaf, and the leaf was routed again: its driver's output then reads 23.8 ps and its far sinks 110.6 ps at SS, from 4.2 kOhm of wire resistance in the extracted net, against 27.4 fF of wire capacitance. Round 3 mended hold alone and did not look at clock slew. Why the new route has so much more resistance was not traced.

The derivative's last post-route round
--------------------------------------

Commits f6aaef2, e51041c and 1411038 make the derivative's third round (``hold_round_electrical`` in its settings) mend, before hold:

1. clock sinks over 60 ps at the worst loaded corner, moved to a new buffer among them, as the ECO's TT round does (the procedure is now shared in ``flow/clock_split.tcl``), after which the estimate and the wires are read again, since ``repair_design`` otherwise stops on EST-0104, as it did in the first trial of this round;
2. slew and capacitance at SS, TT and FF with the 15% margin, with ``scan_en`` released;
3. the far loads of strong buffers, split as in the ECO's electrical step (the procedure is now shared in ``flow/far_loads.tcl``).

On run 033's round-2 wires, at 5 threads, the round moved the 7 slow sinks to ``clkbuf_last_split_1``; ``repair_design`` inserted 7 buffers in 12 nets at SS and found 6 violations each at TT and FF that it left; the load split moved 14 far loads of a BUFx16f net and 1 of a BUFx2 net; the hold repair inserted 155 buffers. The round then counted no pin over its slew or capacitance limit, with setup +31.9 ps at SS and hold +10.0 ps at FF, and 491 nets to route again. Its route and the wires after it are given below once they have run.
