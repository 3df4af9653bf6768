Run 006: supplies, tie cells and the scan enable after placement
================================================================

Reading the placed design of run 004 back showed three faults that its timing did not show:

::

    unconnected supply pins: 7136
    walker.descriptors._2638_/A           320.00 8858.83 -8538.83 (VIOLATED)
    realm_context.entry[52].vmid[2]$_DFFE_PP_/SE  320.00 110806.40 -110486.40 (VIOLATED)

The buffers from ``buffer_ports`` and ``repair_design`` and the lockup latch were never joined to VDD and VSS. The single tie-low cell of synthesis drove 364 constant inputs. The scan enable reached 10,924 scan flops and clock gates with no buffer at all, because ``repair_design`` passes over a net that case analysis holds constant, and ``func.sdc`` holds ``scan_en`` at 0.

Placement now runs ``repair_tie_fanout`` for both tie cells, releases the case analysis on ``scan_en`` while ``repair_design`` runs, runs ``global_connect`` before legalization and stops if any supply pin is left without a net (commit 993d41f). The same RTL and settings as run 004 then gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 006
   * - Placed standard cells
     - 50,487
     - 51,298
   * - Slew, capacitance, fanout violations
     - 151 slew and more
     - 0, 0, 0
   * - Supply pins without a net
     - 7,136
     - 0
   * - Setup WNS / TNS (ps)
     - +75.0 / 0
     - +74.0 / 0
   * - Placed utilization
     - 55.4%
     - 55.9%

The floorplan and scan check passed all seven groups, and the early sign-off run passed sdc, constrained, exceptions and the tap rule on this database. Its lock check could not run from the copy of the tree that held this RTL.
