Run 034: release 1.1's chain rebuilt after the level settings
=============================================================

Commit 145dde4 moved what differs between levels into settings: the release's macro arrangement into ``flow/macros.tcl`` around a shared array procedure, the repair corners, margins, parasitics order and hold cells of the post-route stage into ``flow/settings.tcl``, and the derivative's values into ``flow/compact/settings.tcl``. The release's values give its stage scripts the same commands as before, but the content of the settings changed, so every stage of both levels was built again. Run 034 is ``make eco THREADS=10`` from a fresh clone of 145dde4 and an empty build folder, compared file by file with run 030, the release run of release 1.1 at the same thread count. It ran beside the derivative's runs 032 and 033, 14 to 17 threads on 15 cores.

Frozen design
-------------

.. list-table::
   :header-rows: 1

   * - Output
     - Against run 030
   * - ``1_synth.v``, ``2_floorplan.odb`` to ``6_cts.odb``
     - equal, byte for byte
   * - ``8_final.def``, ``8_final.v``
     - equal, byte for byte
   * - ``7_route.spef``, ``8_final_slow.spef``, ``8_final_fast.spef``
     - equal but for the date in their header
   * - logs of the route stage and of the three post-route rounds
     - equal line for line, but for run times, memory and thread counts
   * - ``7_global_route.odb`` to ``7_postroute3.odb``, ``8_final.odb``
     - differ in 674 to 1,497 bytes each, at the same size

Round 1 of the post-route stage stopped again on DRT-1231 at ``lookup_pipeline.core[1].response.ring[76]$_DFFE_PP_/SE`` and routed at the second attempt, as in run 030. The databases first differ after global routing: ``6_cts.odb`` is equal, and ``7_global_route.odb`` differs in 1,049 bytes while the DEF written from it equals the DEF written from run 030's, and the global-route log is the same. The differing bytes therefore lie in records that the DEF does not carry, and every later wire is the same, as the SPEF files show. Which records they are was not found: the first difference is at byte 681,182, among the library data, where the detailed router's pin-access points are kept, but a dump of those points through the Tcl and Python bindings did not run. Run 024 and run 030 gave equal databases at every stage, so the difference is new. Whether it comes from the environment of the run (145dde4 exports one variable more to every session) or from the load on the machine was not tested.

ECO
---

.. list-table::
   :header-rows: 1

   * - Output
     - Against run 030
   * - ``8_final.def``, ``8_final.v``, round record ``eco_hold.txt``
     - equal, byte for byte
   * - ``8_final_slow.spef``, ``8_final_fast.spef``
     - equal but for the date in their header
   * - log of the ECO's finish
     - equal line for line, but for run times, memory and thread counts
   * - ``eco_replaced.odb``
     - differs in the 1,497 bytes that it takes from the frozen ``8_final.odb``
   * - ``8_final.odb``
     - differs in 31.5 million bytes, as run 029's and run 030's ECO databases differ from each other (31.4 million bytes) with equal DEFs

Every detailed route of the ECO finished at its first attempt, as in run 030. The ECO's database has never been equal from run to run, and what the release holds it to is its DEF, netlist and extracted wires, which are equal.

Pin access
----------

To find the new difference in the frozen databases, the pin access of the route stage alone (``pin_access`` on run 034's ``6_cts.odb``, 10 threads, written out with ``write_db``) ran three times from the clone of 145dde4: twice without the settings variable in the environment, as run 030 ran, and once with it, as run 034 ran. The three databases are equal, byte for byte. Pin access alone is therefore neither the cause nor sensitive to the variable, and the difference comes from a later step of the route stage, or from the load under which run 034 ran. It was not traced further.

Result
------

Release 1.1's two levels rebuild from the level settings with the same DEF, netlist and wires as in run 030, and the same logs. The frozen final database is not equal byte for byte to run 030's; its 1,497 differing bytes lie outside the DEF, and their cause is open.
