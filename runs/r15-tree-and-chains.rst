Run 15: SRAM clock gates on the register mean, and buffer chains folded after routing
=====================================================================================

Run 15 took run 14's placement through the changed tree stage, routing and the post-route ECO stage, and through a whole sign-off run with ``--record``. It closes the clock report, which run 14 failed. Sign-off gave ``SIGNOFF PASS`` with 29 checks passed and five not applicable, and every own check of the project passed.

How it ran
----------

Synthesis, floorplan, scan swap, power grid and placement were taken from run 14's build folder, since their inputs are unchanged by content (each stage's stamp hashes its inputs). From the tree stage on, the run used the flow of commit e23943e in its own build folder, as ``make gds views THREADS=8 CPUS=0-7`` (the tree stage and global routing on cores 7 to 14). Detailed routing was stopped once and started again later from the saved global route. Its first post-route ECO left setup at -34.8 ps at SS (below). The ECO stage then got the buffer chain folding of commit b5af531 and ran again from the routed database, followed by the finish and the views. The LEF abstract and the timing models were copied to ``views/`` and committed with an empty pending list (769fed8), and ``make signoff RECORD=1 THREADS=8 CPUS=0-7`` ran in the same checkout and build folder. Its power-source step left ``signoff/avs2_inverse_transform.toml`` unchanged, since the grid is run 14's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Cells
     - Worst setup at SS (ps)
   * - synthesis to placement
     - run 14's
     - 74,459
     - -251.2
   * - clock tree
     - 2,556
     - -
     - -
   * - repair after the tree
     - 754
     - -
     - +0.3
   * - global route and repair
     - 1,648
     - 78,184
     - -31.1
   * - detailed route
     - 4,080 (the second start)
     - 78,184
     - -48.0 (extracted)
   * - post-route ECO, first (no folding)
     - 2,720
     - 78,191
     - -34.8 (extracted)
   * - post-route ECO, with folding
     - 3,169
     - 78,191
     - +4.4 (extracted)
   * - finish, GDS and views
     - 517
     - 74,855 without fill and taps
     - +4.4

The detailed route ran beside a sign-off run on the other seven cores, which is why it took 68 minutes against run 14's 51. It ended with 0 violations at a peak of 13.3 GB.

Clock tree
----------

The tree stage moves each register that the tree builder leaves on an inner tree net to the nearest leaf net behind the same gate, and measures each SRAM gate that lies more than 12.5 ps from the register mean on the eight free nets that the wire estimate ranks best, padding an early pin with up to three BUFx2. On this placement it moved five SRAM gates and put 9 buffers ahead of them:

.. code-block:: text

   cts: register mean arrival 321.9 ps
   cts: u_transpose.u_bank0.u_write_gate.u_cell was -38.8 ps off the mean, now -12.1 ps behind clknet_sram_pad_23082 after 8 trials
   cts: u_transpose.u_bank2.u_write_gate.u_cell was -39.4 ps off the mean, now -4.1 ps behind clknet_2_2_0_core_clk_regs after 8 trials
   cts: u_transpose.u_bank3.u_write_gate.u_cell was +65.1 ps off the mean, now -1.7 ps behind clknet_sram_pad_83088 after 8 trials
   cts: 9 buffers ahead of SRAM gates

``make clock-report`` on the final database with extracted wires:

.. code-block:: text

   Corner slow, late: flop mean 303.3
   set                      pins      min     mean      max     skew     off mean
   flops                   11686    273.9    303.3    323.4     49.5         29.3
   port registers            193    277.7    304.9    323.2     45.5         25.6
   SRAM clock pins             8    293.6    303.0    312.1     18.5          9.6

   Corner fast, early: flop mean 156.5
   set                      pins      min     mean      max     skew     off mean
   flops                   11686    142.1    156.5    170.1     28.1         14.4
   port registers            193    144.7    157.7    166.5     21.8         11.8
   SRAM clock pins             8    150.2    153.8    157.3      7.1          6.3

Every SRAM clock pin lies within 9.6 ps of the flop mean at SS and 6.3 ps at FF, against run 14's 58.4 and 33.4 ps, and the flops' skew fell from 76.1 to 49.5 ps at SS, because no register hangs on an inner tree net any more (run 14's earliest flop, ``status_idle``'s, arrived at 254.7 ps).

Post-route ECO
--------------

Detailed routing left setup at -48.0 ps at SS on extracted wires, 16 endpoints and -371.4 ps in total, all into ``turned_data``, the secondary transform's output word. The first ECO pass, with sizing, pin swaps and Vt alone, judged its changes on estimated wires and reached +7.2 ps, but extraction after routing gave -34.8 ps on the same endpoints. Its report of the worst path shows why:

.. code-block:: text

    27   29.6   74.7   45.6  868.5 v _110104_/Y (AND3x4_ASAP7_75t_SL)
     7    9.1   25.2   84.4  952.8 v load_slew687/Y (BUFx6f_ASAP7_75t_SL)
     7    8.4   19.8   32.2  985.0 v load_slew684/Y (BUFx6f_ASAP7_75t_L)
     8    9.7   21.7   30.9 1015.9 v load_slew683/Y (BUFx6f_ASAP7_75t_L)
     7    9.2   21.9   30.0 1045.9 v load_slew682/Y (BUFx6f_ASAP7_75t_L)
     6    7.6   18.3   32.2 1078.1 v load_slew680/Y (BUFx6f_ASAP7_75t_L)
     8    9.9   22.4   30.4 1108.4 v wire678/Y (BUFx6f_ASAP7_75t_L)
     7    8.0   18.6   31.4 1139.8 v load_slew677/Y (BUFx6f_ASAP7_75t_L)
     8    9.4   20.7   29.9 1169.7 v wire676/Y (BUFx6f_ASAP7_75t_L)
     5    6.2   15.6   27.6 1197.3 v load_slew675/Y (BUFx6f_ASAP7_75t_L)
     1    0.6   27.7   15.1 1212.4 ^ _127835_/Y (AOI21x1_ASAP7_75t_L)

The select of ``turned_data`` runs through a chain of nine BUFx6f that the slew repair laid from x = 32 um to x = 7.5 um, each driving six to eight loads and the next buffer, so the far loads wait 330 ps for it. No sizing shortens that. The ECO stage now folds such chains first (``flow/chains.tcl``): on the SS paths within 20 ps of the limit it takes each run of four or more buffers, each driving the next, and feeds the first buffer of each group of about the square root of the chain's length from the first of the group before, and the others from the first of their own group. Every buffer keeps its place and its own loads. The margin of 20 ps covers the first pass's misjudgement of 42 ps on a changed net only in part, so the result was judged on the extraction after routing:

.. code-block:: text

   eco: round 1 folded a chain of 9 buffers, load_slew687 to load_slew675, changing 8 nets
   eco: round 1 folded a chain of 8 buffers, rebuffer5497 to load_slew1025, changing 6 nets
   eco: round 2 folded a chain of 6 buffers, wire666 to load_slew655, changing 5 nets
   eco: after folding buffer chains, func: setup SS 2.1 (total 0.0), hold FF 3.4 (total 0.0), hold SS 14.3 (total 0.0), slew/cap/fanout misses SS 0/0/0, FF 0/0/0
   eco: before hold repair, func: setup SS 7.2 (total 0.0), hold FF 3.4 (total 0.0), hold SS 14.3 (total 0.0), slew/cap/fanout misses SS 0/0/0, FF 0/0/0
   eco: after repair, before legalizing, func: setup SS 7.2 (total 0.0), hold FF 5.0 (total 0.0), hold SS 14.4 (total 0.0), slew/cap/fanout misses SS 0/0/0, FF 0/0/0
   eco: 7 cells added, 3 resized or moved, 0 removed
   eco: 49 nets to route again, 0 of them unrouted here
   eco: 0 violations after detailed routing
   eco: eco.odb, func: setup SS 4.4 (total 0.0), hold FF 5.0 (total 0.0), hold SS 14.4 (total 0.0), slew/cap/fanout misses SS 0/0/0, FF 0/0/0
   eco: eco.odb, shift: hold FF 5.1 (total 0.0), hold SS 18.7 (total 0.0), slew/cap/fanout misses SS 0/0/0, FF 0/0/0, 3753 of 11690 registers clocked

The worst path on the final database is now ``u_first_pass.total[1][20]`` at +4.4 ps. The estimate after the sizing (+7.2 ps) was still 2.8 ps better than the extraction. The folding was tried once, on this database; it rests on the path report above and was not tuned. The chains come from the slew repair of the placement stage, where a tree of buffers would serve the same loads; that is left for a later run, since it changes every stage from placement on.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 514 s
   PASS  slack        36 of 36 items passed, 523 s
   PASS  lvs          7 of 7 items passed, 669 s
   PASS  clocks       10 of 10 items passed, 1250 s
   PASS  drc          3 of 3 items passed, 1519 s
   PASS  rtl          7 of 7 items passed, 5828 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS avs2_inverse_transform: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - Setup at SS, functional (ps)
     - +2.2
     - +4.4
   * - Hold at FF, both modes (ps)
     - +5.0
     - +5.0
   * - Hold at SS (ps)
     - +13.3
     - +14.4
   * - Setup in shift at SS (ns)
     - +5.50
     - +5.50
   * - ``rtl`` check
     - pass, 7 of 7 items
     - pass, 7 of 7 items (11,845 of 11,866 registers proved, 21 points on 64 random runs)
   * - Placed cells, utilization
     - 75,217, 57.4%
     - 74,851, 57.3%
   * - Wire, vias
     - 376,957 um, 825,925
     - 375,438 um, 822,211
   * - Clock latency, skew, port register spread, slew (ps)
     - 281.6, 69.3, 43.6, 44.1
     - 280.6, 42.7, 24.9, 47.8
   * - Power at SS (mW), of it SRAM (estimate) and clock
     - 36.0, 11.6, 5.7
     - 35.9, 11.6, 5.7
   * - Static IR drop
     - 1.70% (10.7 mV)
     - 1.70% (10.7 mV)
   * - DRC and router violations
     - 0, 0
     - 0, 0

Sign-off's clock skew fell from 69.3 to 42.7 ps and its port register spread from 43.6 to 24.9 ps (against 47.2 ps allowed), and the tree stage is the only stage before routing that differs from run 14; how much of that each of its two changes gives was not separated. The clock slew rose from 44.1 to 47.8 ps against its limit of 60 ps, which the buffers ahead of the SRAM gates may explain; that was not traced. The margins stay thin: +4.4 ps of setup at SS and +5.0 ps of hold at FF. The SRAM paths, power and IR rest on the SRAM's typical-only model and are estimates. The recorded figures are commit 4fbd801.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report``
     - pass: the 8 SRAM clock pins from 293.6 to 312.1 ps at SS and 150.2 to 157.3 ps at FF, within the flops' 273.9 to 323.4 ps and 142.1 to 170.1 ps
   * - ``make check-floorplan``
     - pass, utilization 54.02% at the start of placement
   * - ``make four-state``
     - pass
   * - ``make sram-clock``
     - pass, 9 of 9 bench runs
   * - ``make scan-shift``, ``make gate-reset``
     - pass, 16 chains of 730 or 731 flops flushed (the six of 731 invert), reset from three random starts and from ones
   * - ``make check-views``
     - pass, 84 ports compared at SS and 211 at FF
   * - ``make workload-figures``
     - pass, 1.28 and 4.00 samples a cycle and 14 cycles on the RTL and both netlists
   * - ``make accumulator-paths``
     - written, ``r15-accumulator-loops.txt``
   * - ``make port-paths``
     - +45.8 ps from ``residual_ready``, +313.4 ps into ``coeff_ready``, +97.3 ps into ``residual_valid``; ``scan_enable`` reaches its last load 1,353 ps after the port at SS

``.ci/run`` passed 7 of 7 steps with an empty home folder at commit 769fed8, on cores 8 to 14, beside the sign-off run.

Accumulator loops
-----------------

``r15-accumulator-loops.txt`` lists the 50 worst of the 800 accumulator loops at SS with the 5% derates on the final database and its SPEF. The worst has 591.6 ps of slack, in lane 11 of the second pass. All 50 are built of five or six LVT cells and no SLVT cell, and the product bus, not the hold enable, is the critical input on every one of them. Of the 50, 32 lie in the first pass, most in lanes 12, 8 and 14. The block's SLVT share is 0.4% (285 of 74,855 cells without fill and taps), against the cap of 25%. These figures equal run 14's within 0.3 ps, as the loops lie inside the lanes, which the tree change and the folding did not touch.
