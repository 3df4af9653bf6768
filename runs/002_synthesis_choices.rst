Run 002: buffering, clock gates and the number of walk trackers
===============================================================

The RTL of run 001 was synthesized again with one change at a time. Clock gates were inferred by Yosys's ``clockgate`` for register words of at least the given size that share an enable, with an ICGx1 whose test enable goes to ``scan_en``. Only synthesis was run.

.. list-table::
   :header-rows: 1

   * - ``WALK_TRACKERS``
     - ABC buffering
     - Clock gates from
     - Cells
     - Chip area (um2)
   * - 16
     - yes
     - none
     - 77,755
     - 21,692
   * - 12
     - yes
     - none
     - 66,095
     - 20,176
   * - 24
     - yes
     - none
     - 101,476
     - 24,790
   * - 16
     - no
     - none
     - 70,293
     - 21,164
   * - 12
     - no
     - 8 bits
     - 48,766
     - 18,703
   * - 12
     - no
     - 16 bits
     - 48,755
     - 18,719
   * - 12
     - no
     - 32 bits
     - 51,206
     - 18,930
   * - 16
     - no
     - 16 bits
     - 57,452
     - 19,971

Each walk tracker costs about 2,900 cells, almost all of it in the walker, whose miss table holds two entries per tracker. Dropping ABC's buffering pass saves 7,500 cells. Clock gates on words of 16 bits or more remove the hold multiplexers with 206 gates at 12 trackers, and words of 8 bits add 36 more gates for 11 cells less, so 16 bits was kept.

The flow now synthesizes with clock gates on words of 16 bits or more and without ABC's buffering pass (commit ee62b86). Cells are enumerated per module before flattening, so that every cell name starts with its unit's instance path.

The nearest to 48,000 placed cells within the accepted range of 12 to 24 trackers is 12. Run 004 places that configuration.
