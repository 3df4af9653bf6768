Run 035: release 1.1's database and the environment of OpenROAD; sign-off of the derivative's trial
==================================================================================================

Run 034 rebuilt release 1.1's chain with the DEF, netlist and wires of run 030, but with databases that differ from the route stage on, in 1,049 bytes of ``7_global_route.odb`` and 1,497 bytes of ``8_final.odb``. This run finds which records differ and tries to find what decides them, and gives the derivative's trial database of run 033 to sign-off, on copies, before the derivative's next build.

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

Every trial below ran the route stage at 10 threads from the ``6_cts.odb`` of the release chain, which equals run 030's byte for byte, and was stopped once it had written ``7_global_route.odb``. Each trial had a clone and a build folder of its own:

.. list-table::
   :header-rows: 1

   * - Trial
     - Scripts and environment
     - ``7_global_route.odb``
   * - A
     - ``make signoff`` of commit f6aaef2 (the first attempt at this session's build, stopped after the route stage)
     - equal to run 034's, byte for byte, and so not to run 030's
   * - B
     - f6aaef2 through ``make``, with the two variables that commit 145dde4 exports for every level (``LEVEL_SETTINGS``, ``PICTURE_DIR``) not exported
     - equal to run 034's
   * - C
     - commit 47085c4, release 1.1's own scripts, run directly with 42 variables in the environment
     - equal to run 034's
   * - D
     - commit 47085c4, with ``env -i`` and 8 variables
     - differs from run 034's (first at byte 33,505,419) and from run 030's (first at byte 681,182)
   * - E
     - commit 47085c4, with C's 42 variables and 20 unused ones, 62 in all
     - **equal to run 030's**
   * - F
     - commit e51041c through ``make``, whose sessions pad the environment to 62 variables (a wrapper that a later commit removed)
     - **equal to run 030's**
   * - G
     - the build of this session's chain, commit e51041c through ``make``, with the same wrapper (62 variables)
     - equal to run 034's
   * - H
     - F's scripts with a wrapper that gives OpenROAD a fixed environment of 10 variables, whatever the caller's, in F's clone
     - 36 bytes longer than run 030's, differing from byte 33,505,419 on; pin-access records and routing guides equal to run 030's
   * - I
     - H again, in a second clone whose files equal H's, so that the two environments differ only in the clone's name (``gr1`` against ``gr2``)
     - **equal to run 030's**

Trials A to C and G show that the same scripts and inputs mostly give the same database, under any load (trial A ran with 19 to 23 threads on 15 cores, run 034 with 14 to 17), and that neither the level settings nor the two exported variables changed anything. Trials D to F first suggested that the number of variables in the environment decides the numbering, but trial G, with 62 variables as in F, gave run 034's database, and trials H and I, with environments that differ only in one character of the folder name, gave two different databases. The bytes of the route stage's database therefore do not follow from its inputs, scripts and environment alone; what else decides them, whether the heap layout or the threads' timing, was not found. OpenROAD's source is not on this machine.

In every trial whose database was dumped, the routing guides (trial H) and the access points (runs 030 and 034, trial H) lie where they lie in run 030, and run 034's DEF, netlist and wires equal run 030's. Release 1.1's wires are therefore rebuilt, while its frozen database is rebuilt byte for byte only in some runs, which the flow cannot choose. Release 1.1 was made by run 030 and stays as it was; the flow runs OpenROAD as it did at release 1.1.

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

On run 033's round-2 wires, at 5 threads, the round moved the 7 slow sinks to ``clkbuf_last_split_1``; ``repair_design`` inserted 7 buffers in 12 nets at SS and found 6 violations each at TT and FF that it left; the load split moved 14 far loads of a BUFx16f net and 1 of a BUFx2 net; the hold repair inserted 155 buffers. The round then counted no pin over its slew or capacitance limit, with setup +31.9 ps at SS and hold +10.0 ps at FF, and 491 nets to route again. Its detailed route, with the two pins that had stopped round 2's route named, finished at the first attempt with no violation. On the wires extracted after it, with the three corners loaded as sign-off loads them::

    round 3 routed
      slow setup    32.5 ps  tns       0.0 ps  hold    19.6 ps
      typical setup   213.4 ps  tns       0.0 ps  hold    12.9 ps
      fast setup   281.9 ps  tns       0.0 ps  hold     2.6 ps

No pin was over its slew or capacitance limit at SS, TT or FF, and the slowest clock sink read 55.8 ps at the worst corner (``walker.misses.page[388]$_DFFE_PP_/CLK``). The route took 7.4 ps of hold at FF from the round's +10.0 ps. This was a trial on copies with the scripts of commit 1411038, not a sign-off; the derivative's next build runs the round in its chain.
