Run 040: eight runs of release 1.1's route stage from the same inputs
=====================================================================

Run 035 found that release 1.1's frozen database is rebuilt byte for byte in some runs and not in others. Its trials differed in scripts, clones or environments. This run repeats the route stage with nothing changed between runs, to see whether the bytes follow from the inputs at all.

How it ran
----------

- A clone of commit 0b667da, with the kit folder of run 036's build and run 036's ``6_cts.odb``, which equals run 030's byte for byte (``cmp``).
- ``flow/route.tcl`` up to and including ``write_checkpoint 7_global_route``, copied to a scratch file. That is the part of the stage in which runs 030 and 034 first differ.
- ``openroad -no_init -threads 10``, with the variables that make exports for the frozen level (``FLOW_HOME``, ``TMPDIR``, ``KIT_DIR``, ``FLOW_DIR``, ``LEVEL_SETTINGS``, ``PICTURE_DIR``). The rest of the environment was the same shell's for every run.
- Eight runs, one after another, in the same folder, by one script started twice (t1 to t4, then t5 to t8). Three of them ran under ``setarch -R``, which turns off address-space randomization for the process (the kernel's ``randomize_va_space`` is 2).
- Each run took 257 to 331 s, beside the derivative's build of run 039 at 5 threads.

Each ``7_global_route.odb`` was compared with ``cmp`` against run 030's (the release build folder) and run 036's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Address randomization
     - ``7_global_route.odb``
   * - t1, t2
     - on
     - equal to run 036's; differs from run 030's at byte 681,182
   * - t3
     - off
     - **equal to run 030's**
   * - t4
     - off
     - equal to run 036's
   * - t5
     - on
     - equal to run 036's
   * - t6
     - on
     - **equal to run 030's**
   * - t7
     - off
     - equal to run 036's
   * - t8
     - on
     - a third database, 36 bytes longer, differing from run 036's at byte 33,505,419. This is the kind of database that run 035's trial H gave.

What it shows
-------------

With the same inputs, scripts, folder, environment and thread count, and with address randomization off as well as on, the route stage gave three different databases in eight runs. Two of them, t3 and t6, were run 030's.

The bytes of the route stage's database therefore do not follow from anything that the flow controls. Neither the environment's size nor the folder's name decides them, although run 035's trials first suggested one or the other. Run 035 read the differing records as pin-access numbering of the route stage's hold buffers, with every access point in place and the same wires. The most likely cause is the timing of OpenROAD's threads in that stage. OpenROAD's source is not on this machine, and this was not shown.

A release build therefore gives run 030's frozen database only by chance: two runs in eight here. The pending row ``own_rebuild_frozen`` stays, with this reason.

Not done
--------

- The three databases were compared byte for byte only. The later stages were not run from t3, t6 or t8, and their DEF was not compared in this run.
- The route stage was not tried at one thread. A different thread count would not reproduce run 030, which ran at 10.
