Run 14: closing run
===================

Run 14 took the frozen RTL through the whole flow, the post-route ECO stage included, and through a whole sign-off run with ``--record``. Sign-off gave ``SIGNOFF PASS`` with 29 checks passed and five not applicable. The project's own checks passed except the clock report, which finds two SRAM write clocks outside the flops' spread.

How it ran
----------

The run started in a clean checkout of commit 1bdffce with an empty build folder, as ``make gds views THREADS=8 CPUS=0-7``. The LEF abstract and the two timing models that it built were then copied to ``views/`` by ``make copy-views`` and committed with an empty pending list (b2b3f90), and ``make signoff RECORD=1 THREADS=8 CPUS=0-7`` ran in the same checkout and build folder. No stage input had changed, so every flow stage and view was taken as built. Its power-source step rewrote the power sources in ``signoff/avs2_inverse_transform.toml``, because the committed ones still stood on the straps of the 194.4 um die of run 7. That file was committed as ab3ed06 and is the one that sign-off read. The recorded figures are commit 8d60b11.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Cells
     - Worst setup at SS (ps)
   * - synthesis
     - 220
     - 74,011
     - -
   * - global placement
     - 102
     - 71,523
     - -7,595.7 (unbuffered)
   * - placement and repair
     - 1,503
     - 74,459
     - -251.2
   * - clock tree
     - 334
     - 75,574
     - -297.6
   * - repair after the tree
     - 482
     - 77,973
     - +0.9
   * - global route and repair
     - 1,242
     - 78,544
     - -15.9
   * - detailed route
     - 3,030
     - 78,544
     - -45.8 (extracted)
   * - post-route ECO
     - 3,000
     - 78,557
     - +2.2 (extracted)
   * - finish, GDS and views
     - 694
     - 75,221 without fill and taps
     - +2.2

Detailed routing ended with 0 violations in 51 minutes, with a peak of 13.3 GB. The ECO stage found 72 setup endpoints failing at SS on the extracted wires, the worst at ``turned_data[40]``, and closed them by resizing 29 cells and swapping 4 pin pairs. Hold repair then added 13 buffers and lifted hold at FF from 0.0 to +5.0 ps. One routing session put the 75 changed nets back with 0 violations.

.. code-block:: text

   eco: routed.odb, func: setup SS -45.8 (total -1315.7), hold FF 0.0 (total 0.0), hold SS 12.7 (total 0.0), slew/cap/fanout misses SS 0/0/0, FF 0/0/0
   eco: 13 cells added, 21 resized or moved, 0 removed
   eco: 75 nets to route again, 0 of them unrouted here
   eco: 0 violations after detailed routing
   eco: eco.odb, func: setup SS 2.2 (total 0.0), hold FF 5.0 (total 0.0), hold SS 13.3 (total 0.0), slew/cap/fanout misses SS 0/0/0, FF 0/0/0
   eco: eco.odb, shift: hold FF 5.7 (total 0.0), hold SS 17.8 (total 0.0), slew/cap/fanout misses SS 0/0/0, FF 0/0/0, 3753 of 11690 registers clocked

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 705 s
   PASS  slack        36 of 36 items passed, 716 s
   PASS  lvs          7 of 7 items passed, 786 s
   PASS  clocks       10 of 10 items passed, 1515 s
   PASS  drc          3 of 3 items passed, 1750 s
   PASS  rtl          7 of 7 items passed, 6249 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS avs2_inverse_transform: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 14
   * - Setup at SS, functional (ps)
     - -16.4
     - +2.2
   * - Hold at FF, both modes (ps)
     - +0.7
     - +5.0
   * - Hold at SS (ps)
     - +14.9
     - +13.3
   * - Setup in shift at SS (ns)
     - +5.50
     - +5.50
   * - ``rtl`` check
     - fail
     - pass, 7 of 7 items
   * - Placed cells, utilization
     - 74,897, 57.3%
     - 75,217, 57.4%
   * - Wire, vias
     - 377,134 um, 823,368
     - 376,957 um, 825,925
   * - Clock latency, skew, port register spread (ps)
     - 271.3, 91.5, 46.5
     - 281.6, 69.3, 43.6
   * - Power at SS (mW), of it SRAM (estimate) and clock
     - 36.0, 11.6, 5.7
     - 36.0, 11.6, 5.7
   * - Static IR drop
     - 1.70%
     - 1.70% (10.7 mV)
   * - DRC violations, stock markers not judged
     - 0, 43,205
     - 0, 43,351
   * - SLVT share of cells
     - 0.3%
     - 0.4%

The ``rtl`` check proved or simulated every register of the final netlist against the RTL, which confirms run 9's fix of the synthesis on a final database. The margins are thin: setup +2.2 ps at SS and hold +5.0 ps at FF. Sign-off reads the SRAM paths from the SRAM's typical-only model, so they are estimates, and so are the power and IR figures, which rest on the same model.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report``
     - fail: bank 3's write clock at 362.7 ps at SS, past the last flop at 330.8 ps, and at 190.6 ps at FF; bank 2's write clock at 131.6 ps at FF, before the first flop at 135.8 ps
   * - ``make check-floorplan``
     - pass, utilization 54.02% at the start of placement
   * - ``make four-state``
     - pass
   * - ``make sram-clock``
     - pass, 9 of 9 bench runs
   * - ``make scan-shift``, ``make gate-reset``
     - pass, 16 chains of 730 or 731 flops flushed, every gated branch reset
   * - ``make check-views``
     - pass, 84 ports compared at SS and 211 at FF
   * - ``make workload-figures``
     - pass, 1.28 and 4.00 samples a cycle and 14 cycles on the RTL and both netlists
   * - ``make accumulator-paths``
     - written, ``r14-accumulator-loops.txt``

The clock report reads the tree on the final database with extracted wires. Flops arrive from 254.7 to 330.8 ps at SS, with a mean of 304.4 ps. The earliest is ``status_idle``'s, which the tree builder left on an inner net of the free-running tree, 22 ps before any other flop. The SRAM clock pins arrive from 262.5 to 362.7 ps. The gate of bank 3's write port hangs on a net that the tree stage's wire estimate ranked best but that brought its pin 65 ps after the mean, and the gates of bank 0's and bank 2's write ports came out 39 and 46 ps early. Sign-off's clock check passed, because it holds only the flops at the ports within 5% of the period of the mean (43.6 ps by its count, against 47.2 ps), and its slack check passed the SRAM paths.

Two changes to the tree stage, made on the main line after release 1.0 and not part of it, address these causes. Registers that the tree builder leaves on an inner tree net move to the nearest leaf net behind the same gate. An SRAM gate more than 12.5 ps from the mean tries the eight free nets that the estimate ranks best, measures each, and an early pin then gets up to three BUFx2 ahead of its gate. On run 14's placement the tree stage then gives SRAM pins from 308.9 to 326.4 ps against a register mean of about 322 ps, where run 14 had 276.3 to 386.9 ps. Those changes are run 15.

Accumulator loops
-----------------

``r14-accumulator-loops.txt`` lists the 50 worst of the 800 accumulator loops at SS with the 5% derates on the final database and its SPEF. The worst has 591.3 ps of slack in lane 14 of the first pass, so the loop uses about 350 ps of the 943 ps period. All 50 are built of five or six LVT cells and no SLVT cell, and 32 of them lie in the first pass, most in lanes 8, 12 and 14. The product bus, not the hold enable, is the critical input on every one of them, because the registered enable copy of each lane reaches its loop with 605 to 665 ps to spare. The block's SLVT share is 0.4% (301 of 75,221 cells without fill and taps), against the cap of 25%. The margin leaves no reason to spend SLVT on these loops.

Not checked
-----------

The GDS holds the SRAM as an empty cell, so DRC and LVS see only its abstract. The DRC deck ran on 52 of the die's 260 windows, as sign-off chooses them. Sign-off's crossings check did not search the shift mode.
