Runs
====

Every run at full size, with the stage it reached and its main figures. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 30 ps setup uncertainty, estimated parasitics and ideal clocks. A dash marks a figure the run did not produce.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Cells
     - Flops
     - Core (um)
     - Utilization
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - SLVT
   * - 1
     - a5d2c23
     - synthesis
     - 136,408
     - 13,029
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 0%
   * - 2
     - working tree of 00:05, between a5d2c23 and 852a6ba
     - detailed placement
     - 110,816
     - 13,304
     - 219.9 x 137.4
     - 54.3% (56% after repair)
     - -909
     - -1,260
     - -10.4
     - -
     - -
     - 0%
   * - 3
     - ff30b71
     - detailed placement
     - 69,791
     - 11,355
     - 185.3 x 115.8
     - 54.3% (56% after repair)
     - -493.4
     - -373
     - -9.7
     - -
     - -
     - 0%
   * - CI rehearsal
     - ec63b37
     - global placement, wirelength only
     - 63,765 placed, 72,563 with taps and buffers
     - 11,355
     - 185.3 x 115.8
     - 54.3%
     - -
     - -
     - -
     - -
     - -
     - 0%

No run has reached the clock tree or global routing, so there are no overflow or DRC figures yet. The records: `r01-first-synthesis.rst`, `r02-first-placement.rst`, `r03-reworked-rtl.rst`.
