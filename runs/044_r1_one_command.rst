Run 044: revision r1 in one command from the ECO's database
==========================================================

Run 043 built r1 step by step. This run built it again with one command, from a fresh clone of commit 8c58b1c in ``/work/r1reh``, whose build folder held only copies of ``build/kit``, ``build/kit_eco`` and ``build/eco`` from run 043's folder::

    make r1-signoff THREADS=10 -o build/eco/8_final.odb

``-o`` kept make from rebuilding the ECO level, whose scripts are older than the copies in a fresh clone only by date. The kit update ran again, since its script is newer by date in a fresh clone, and gave the same kit. The command ran from 02:54 to 04:08 beside a CI run at 4 threads, and ended with exit status 0, which the log keeps.

Every step of r1 gave run 043's result. Its synthesis and patch JSON were equal byte for byte, the patch's route stopped on DRT-1231 at the same two pins and routed at its third attempt, ``r1_patch.odb`` was equal byte for byte, the electrical step's record was equal, and its route ended at the first attempt. ``python3 flow/compare_release.py`` on the two build folders gave::

    r1/8_final.def: equal but for dates (2262886 lines)
    r1/8_final.v: equal but for dates (279971 lines)
    r1/8_final_slow.spef: equal but for dates (4915123 lines)
    r1/8_final_fast.spef: equal but for dates (4915123 lines)
    r1/8_final.gds: equal but for dates (14058099 records)
    sign-off figures: 122 in the reference, 0 differ
    pass r1 unchanged

The DEF and netlist are equal byte for byte. The sign-off run within the command, without ``--record``, judged r1 against the rows that run 043 wrote::

    SIGNOFF PASS delphinium_mmu_r1: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``record`` passing 25 of 25 items. Its own checks:

.. code-block:: text

   pass scan shift: 24 chains of 447 to 448 flops, 10751 flops in all, a random pattern of 928 bits through each
   pass skew at the slow corner
   pass skew at the fast corner
   pass SLVT share
   pass idle power
   pass utilization
   pass no banned master among 514374 instances
   pass all 10962 registers and 17 macros of the frozen design are in 8_final.odb under their names

The whole command took 73 min 41 s at 10 threads: the kit update, r1's sources, synthesis and patch in a few minutes, the patch's three routes and the electrical step with its route to GDS in about 40 minutes, then the views, the sign-off run and the own checks. It is the estimate of r1's share of a release run, where it runs beside the ECO level's sign-off.

Not shown by this run: the ECO level built in the same command, which a release run does.
