Power baseline of release 1.2
=============================

Release 1.2 takes 35.97 mW at SS on the workload run (``power_mw`` of run 22, commit dc7b497, sign-off of the ECO 1 configuration on release 1.1's database). Release 2.0 must take at most 32.3 mW with every other limit unchanged, so about 3.7 mW has to go. This record splits the baseline by power group, by unit and by register group, and gives the load duty of every register group in the workload run. Together they decide which groups get a fine clock gate below their unit gate (Architecture of the inverse transform partition, Release 2.0: power recovery).

What was run
------------

The duty run used the RTL of commit 73ba4ae, which is release 1.2's function with ECO 1 folded in, and the testbench and vectors of release 1.2 unchanged. The power tables read run 22's sign-off folder of the ECO configuration and its final netlist, which you find under run 22's build folder as ``signoff/eco1`` and ``eco1/final/eco1.v``. ``$RUN22`` below stands for that build folder. Every command was pinned to three CPUs:

.. code-block:: text

   THREADS=3 taskset -c 8-10 tests/duty/run.sh
   taskset -c 8-10 python3 tests/duty/power_tables.py --signoff $RUN22/signoff/eco1 \
       --netlist $RUN22/eco1/final/eco1.v --duty build/duty/duty.tsv --out build/duty/power
   THREADS=3 SIGNOFF=$RUN22/signoff/eco1 NETLIST=$RUN22/eco1/final/eco1.v taskset -c 8-10 tests/duty/bad_inputs.sh

``tests/duty/run.sh`` builds the testbench with Verilator 5.046 under a probe top (``duty_tb``) that reaches every register and load condition by hierarchical reference, runs ``+test=workload +vectors=tb/vectors`` from the project's root, and hands the counts to ``tests/duty/duty_table.py``. That script writes ``build/duty/duty.tsv`` (one row per register group, per entry and per summary) and ``build/duty/duty.rst``. ``tests/duty/power_tables.py`` joins the duty table with ``report.json`` and ``power/instances.tsv`` of run 22 and writes the tables below into ``build/duty/power``.

The workload run passed as in sign-off:

.. code-block:: text

   FIGURE rate_32x32 1.2800
   FIGURE rate_64x64 4.0000
   FIGURE latency_4x4 14
   test workload: 48 blocks, 13116 residual beats, 0 error windows, 0 recoveries checked in 26413 cycles
   BENCH PASS
   duty: 176 counts for 67 groups over 26405 cycles

Load duty
---------

A cycle is a rising edge of ``core_clk`` from the first edge that samples ``core_rst_n`` high to the end of the run, 26,405 edges with no reset among them. A group loads at an edge where its load condition is true and its clock pulses, so inside the pass engines, the wavelet and the 4x4 path the unit gate must be open as well. A group changes at an edge where at least one of its flops takes a new value. Duty is loads over cycles, and change duty is changes over cycles. The unit gates were open at these edges:

======================  ==========  =====
Unit gate               Open edges  Duty
======================  ==========  =====
``u_gate_first_pass``   19,361      0.733
``u_gate_second_pass``  20,195      0.765
``u_gate_wavelet``      17,288      0.655
``u_gate_4x4``          199         0.008
======================  ==========  =====

The probe checks itself in three ways. The open edges that it samples from each gate's enable equal the pulses of the gated clock over the whole run. No group with a hold multiplexer changed at an edge where it did not load. Every group that the probe declares has a count, and the run ended with ``BENCH PASS``.

Where each entry or lane has its own enable, the entries form groups of their own and the summary row gives the flop-weighted mean. The entries of a group load alike, except in these:

- The lanes load with ``coefficient_valid`` and their own ``active``. Lanes 0 to 7 take part only in 32-point lines and load at 0.417 of the edges, lanes 8 to 15 take the 16-point odd half as well and load at 0.631. The same split holds in both engines and for product and accumulator.
- The line buffer's assembly segments load at 0.312 (segment 0) to 0.339, since their enable includes the clear while the assembly is idle. They change at only 0.027 to 0.054 of the edges.
- The transpose memory's presented groups 1 to 7 change less often than they load (0.026 to 0.030 against 0.030), because a short row clears groups that are already zero.

Every other set of entries loads at one duty: the input skid entries at 0.111, the line buffer's corner hold at 0.001, the staging entries of both butterflies at 0.030, the total slots at 0.435, the wavelet's and the output unit's register pairs at 0.247 and 0.248, the output FIFO entries at 0.031, and the 4x4 path's columns and results at 0.0007. The full table, with the enable of each row in RTL terms, is ``build/duty/duty.tsv``.

Power by group and unit
-----------------------

The figures of run 22's power check:

==========================  =====  =======
Figure                      mW     Share
==========================  =====  =======
``power_mw``                35.97  100.0 %
``internal_power_mw``       19.25  53.5 %
``switching_power_mw``      7.10   19.7 %
``leakage_power_mw``        1.62   4.5 %
``clock_power_mw``          5.69   15.8 %
``sequential_power_mw``     10.93  30.4 %
``combinational_power_mw``  7.69   21.4 %
``macro_power_mw``          11.65  32.4 %
==========================  =====  =======

The instances of ``power/instances.tsv`` add up to 27.97 mW. The 8.00 mW left is the 2.0 mW that sign-off adds for each SRAM, on top of the kit's typical-only view, so every SRAM figure here is an estimate. ``clock_power_mw`` (5.69 mW) equals the clock tree, unit gates and SRAM gates of the table below, and ``sequential_power_mw`` (10.93 mW) equals the 11,689 flops.

By unit, the flops are placed by name. Synthesis names a unit's output register after the top-level net (``first_line_data`` is the line buffer's ``line_data``), and the script maps every flop by rules of its own, failing on a flop that matches none. The 56,461 logic cells without a hierarchical name are placed in the unit of the nearest register, SRAM pin, gate enable or output port that they feed, found by walking the final netlist back from those pins. Hold buffers, repair buffers, port buffers and the clock tree stay in rows of their own. The clock tree is split by the clock that each buffer carries.

=================================  ======  =====  =============  ==============  ============  ==========
Unit or class                      Cells   Flops  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
=================================  ======  =====  =============  ==============  ============  ==========
u_reset                            16      12     0.013          0.000           0.000         0.013
u_intake                           1703    353    0.408          0.055           0.021         0.484
u_line_buffer                      3529    1347   1.409          0.024           0.053         1.485
u_secondary                        3048    373    0.384          0.005           0.038         0.427
u_first_pass                       19267   2839   3.778          1.277           0.236         5.291
u_transpose                        2337    838    0.905          0.061           0.031         0.998
u_second_pass                      19201   2811   4.087          1.408           0.227         5.722
u_wavelet                          2758    612    0.624          0.146           0.037         0.806
u_transform_4x4                    12446   1671   0.022          0.006           0.171         0.199
u_output                           4120    833    1.049          0.156           0.044         1.249
logic with no register downstream  0       0      0.000          0.000           0.000         0.000
clock tree: core_clk               501     0      1.276          1.342           0.010         2.628
clock tree: first_pass_clk         164     0      0.601          0.711           0.007         1.319
clock tree: second_pass_clk        163     0      0.685          0.730           0.007         1.422
clock tree: wavelet_clk            36      0      0.133          0.132           0.002         0.267
clock tree: transform_4x4_clk      95      0      0.004          0.005           0.008         0.017
clock tree: SRAM pins              9       0      0.008          0.007           0.000         0.016
unit clock gates                   4       0      0.003          0.002           0.000         0.005
SRAM macros                        4       0      3.121          0.012           0.516         3.649
SRAM clock gates                   16      0      0.007          0.012           0.000         0.019
hold buffers                       2314    0      0.039          0.024           0.018         0.080
repair buffers                     3214    0      0.669          0.953           0.196         1.818
port buffers                       148     0      0.022          0.029           0.002         0.054
fill and taps                      326066  0      0.000          0.000           0.000         0.000
SRAM adder of the sign-off check                                                               8.000
=================================  ======  =====  =============  ==============  ============  ==========

Most of the units' switching power sits in the two pass engines, which take 5.3 and 5.7 mW with their flops and logic. The free-running clock tree of ``core_clk`` alone takes 2.6 mW.

Register groups
---------------

The register table joins each group's flops in the final netlist with its duty. Flops counts the netlist's flops (synthesis drops constant and unread bits, so a few groups are smaller than in the RTL). Power is the flops' own internal, switching and leakage power. Clock pins is the part of it that the clock costs whether or not data changes, plus the charge of the flops' clock pins that the leaf buffers pay. Saving is the estimate explained below, for the groups to gate only.

================================================================================================================  =====  ==========  ===============  =====  ===========  ===========================  ===========
Register group                                                                                                    Flops  Power (uW)  Clock pins (uW)  Duty   Change duty  Decision                     Saving (uW)
================================================================================================================  =====  ==========  ===============  =====  ===========  ===========================  ===========
``u_reset (remaining)``                                                                                           12     13.4        14.2             1.000  0.000        no shared enable
``u_intake.skid_data[*]``                                                                                         128    145.1       151.2            0.111  0.111        port register, free-running
``u_intake.{main_data, main_first, main_desc}``                                                                   74     100.9       87.9             0.217  0.217        gate                         61.1
``u_intake (remaining)``                                                                                          81     91.5        96.1             1.000  0.255        no shared enable
``u_intake.{small_data, small_first, small_desc}``                                                                70     76.4        82.7             0.003  0.003        gate                         74.8
``u_line_buffer.assembly[*]``                                                                                     512    554.2       604.7            0.335  0.049        gate                         356.5
``u_line_buffer.line_data``                                                                                       512    541.8       604.7            0.030  0.030        gate                         536.8
``u_line_buffer.hold[*]``                                                                                         256    263.8       302.3            0.001  0.001        gate                         279.1
``u_line_buffer (remaining)``                                                                                     67     83.3        84.4             1.000  0.250        no shared enable
``u_secondary.word``                                                                                              256    264.7       302.3            0.011  0.011        gate                         274.3
``u_secondary.operand``                                                                                           64     66.0        75.6             0.994  0.004        duty at or above one half
``u_secondary (remaining)``                                                                                       53     60.4        65.6             1.000  0.013        no shared enable
``u_first_pass.g_lane[*].u_lane (remaining)``                                                                     358    516.5       310.1            0.733  0.659        no shared enable
``u_first_pass.g_lane[*].u_lane.accumulator``                                                                     400    457.2       346.4            0.524  0.331        gate 8 of 16 entries         63.5
``u_first_pass.g_lane[*].u_lane.product``                                                                         352    447.9       304.8            0.524  0.450        gate 8 of 16 entries         54.6
``u_first_pass (remaining)``                                                                                      185    286.4       182.4            0.733  0.687        no shared enable
``u_first_pass.odd32[0:7]``                                                                                       200    156.8       173.2            0.026  0.026        gate                         153.0
``u_first_pass.odd32[8:15]``                                                                                      200    156.1       173.2            0.026  0.026        gate                         153.0
``u_first_pass.{bank_even, bank_odd, bank_info}``                                                                 195    153.1       168.9            0.030  0.030        gate                         147.9
``u_first_pass.odd16``                                                                                            192    151.0       166.5            0.027  0.027        gate                         146.4
``u_first_pass.u_butterfly.{staged_even_entry[*], staged_odd_entry[*]}``                                          184    144.3       159.3            0.030  0.030        gate                         141.6
``u_first_pass.u_butterfly (remaining)``                                                                          140    131.6       121.6            0.733  0.231        no shared enable
``u_first_pass.quarter_input``                                                                                    128    100.5       110.8            0.027  0.027        gate                         98.4
``u_first_pass.u_butterfly.{pair, ring}``                                                                         80     73.5        69.3             0.147  0.146        gate                         49.7
``u_first_pass.{odd32_hot, odd16_hot, part_hot, read_reversed, odd_negate, odd16_negate, odd32_negate}``          35     65.2        41.0             0.435  0.435        gate                         13.9
``u_first_pass.total[*]``                                                                                         42     49.4        36.4             0.435  0.435        gate                         12.0
``u_first_pass.{u_butterfly.sample_zero, u_butterfly.sample_four, u_butterfly.rounding, sample_info}``            50     39.9        43.3             0.030  0.029        gate                         38.7
``u_first_pass.{element[1], element[2], result_desc, result_first, result_last}``                                 41     37.9        35.5             0.217  0.217        gate                         22.2
``u_first_pass.{element[0], element[3]}``                                                                         32     29.8        27.7             0.217  0.217        gate                         16.7
``u_first_pass.{open_size, open_desc, open_first, open_last, pending_size32, sample_size_hot}``                   15     13.0        13.9             0.030  0.003        15 flops after synthesis
``u_first_pass.{total_half, total_desc, total_first, total_last, total_extra_shift, total_width, total_check}``   10     8.8         8.7              0.435  0.435        10 flops after synthesis
``u_transpose.present_group[*]``                                                                                  512    535.9       604.7            0.030  0.027        gate                         540.6
``u_transpose.bank_word``                                                                                         256    305.0       302.3            0.217  0.217        gate                         211.8
``u_transpose (remaining)``                                                                                       70     80.0        83.8             1.000  0.465        no shared enable
``u_second_pass.g_lane[*].u_lane.accumulator``                                                                    400    552.6       361.3            0.524  0.524        gate 8 of 16 entries         70.5
``u_second_pass.g_lane[*].u_lane (remaining)``                                                                    358    517.7       323.5            0.765  0.670        no shared enable
``u_second_pass.g_lane[*].u_lane.product``                                                                        352    488.9       317.9            0.524  0.541        gate 8 of 16 entries         60.6
``u_second_pass (remaining)``                                                                                     184    290.0       186.0            0.765  0.761        no shared enable
``u_second_pass.odd32[0:7]``                                                                                      200    162.7       180.7            0.026  0.026        gate                         159.9
``u_second_pass.odd32[8:15]``                                                                                     200    162.2       180.7            0.026  0.026        gate                         159.9
``u_second_pass.{bank_even, bank_odd, bank_info}``                                                                194    158.1       175.2            0.030  0.030        gate                         153.7
``u_second_pass.odd16``                                                                                           192    156.8       173.4            0.027  0.027        gate                         152.7
``u_second_pass.u_butterfly.{staged_even_entry[*], staged_odd_entry[*]}``                                         184    149.8       166.2            0.030  0.030        gate                         148.0
``u_second_pass.u_butterfly (remaining)``                                                                         140    136.9       127.6            0.765  0.233        no shared enable
``u_second_pass.quarter_input``                                                                                   128    104.0       115.6            0.027  0.027        gate                         102.8
``u_second_pass.u_butterfly.{pair, ring}``                                                                        80     78.7        72.3             0.149  0.149        gate                         52.3
``u_second_pass.{odd32_hot, odd16_hot, part_hot, read_reversed, odd_negate, odd16_negate, odd32_negate}``         35     66.6        41.8             0.435  0.435        gate                         15.1
``u_second_pass.total[*]``                                                                                        34     42.9        30.7             0.435  0.435        gate                         10.3
``u_second_pass.{u_butterfly.sample_zero, u_butterfly.sample_four, u_butterfly.rounding, sample_info}``           49     40.3        44.3             0.030  0.030        gate                         39.6
``u_second_pass.{element[1], element[2], result_desc, result_first, result_last}``                                30     29.3        27.1             0.217  0.217        gate                         16.5
``u_second_pass.{element[0], element[3]}``                                                                        24     24.0        21.7             0.217  0.217        gate                         14.1
``u_second_pass.{open_size, open_desc, open_first, open_last, pending_size32, sample_size_hot}``                  14     12.6        13.5             0.030  0.003        14 flops after synthesis
``u_second_pass.{total_half, total_desc, total_first, total_last, total_extra_shift, total_width, total_check}``  13     11.7        11.8             0.435  0.435        13 flops after synthesis
``u_wavelet.upper_group``                                                                                         352    305.4       272.2            0.184  0.184        gate                         173.1
``u_wavelet.{pair_data[*], pair_last[*]}``                                                                        90     81.1        69.6             0.247  0.247        gate                         38.3
``u_wavelet.{vertical_sample, vertical_interpolate, vertical_last}``                                              46     54.8        35.6             0.655  0.604        duty at or above one half
``u_wavelet.{queue_data[0], queue_mode[0], queue_narrow[0], queue_short[0], queue_last[0]}``                      49     47.8        37.9             0.470  0.338        gate                         8.2
``u_wavelet.{queue_data[1], queue_mode[1], queue_narrow[1], queue_short[1], queue_last[1]}``                      49     42.9        37.9             0.493  0.349        gate                         6.9
``u_wavelet (remaining)``                                                                                         26     39.7        24.7             0.655  0.654        no shared enable
``u_transform_4x4 (remaining)``                                                                                   972    38.9        8.8              0.007  0.007        no shared enable
``u_transform_4x4.columns[*]``                                                                                    256    8.6         2.3              0.001  0.001        gate                         1.9
``u_transform_4x4.rows[0:2]``                                                                                     192    8.2         1.7              0.004  0.003        gate                         0.8
``u_transform_4x4.{result_data[*], result_last[*]}``                                                              180    6.1         1.6              0.001  0.001        gate                         1.3
``u_transform_4x4.{rows[3], rows_mode, g_rows_select[*].secondary}``                                              71     2.5         0.6              0.001  0.001        gate                         0.5
``u_output.{fifo_data[*], fifo_main_last[*]}``                                                                    720    751.7       850.3            0.031  0.031        gate                         762.9
``u_output.pair_data[*]``                                                                                         88     108.8       103.9            0.248  0.248        port register, free-running
``u_output (remaining)``                                                                                          25     48.0        32.9             1.000  0.644        no shared enable
================================================================================================================  =====  ==========  ===============  =====  ===========  ===========================  ===========

The lanes, by engine:

=================  ===============  =====  ============  =============  ==================
Engine             Register         Flops  Lanes 0 to 7  Lanes 8 to 15  Saving a lane (uW)
=================  ===============  =====  ============  =============  ==================
``u_first_pass``   ``product``      22     0.417, gated  0.631          6.8
``u_first_pass``   ``accumulator``  25     0.417, gated  0.631          7.9
``u_second_pass``  ``product``      22     0.417, gated  0.631          7.6
``u_second_pass``  ``accumulator``  25     0.417, gated  0.631          8.8
=================  ===============  =====  ============  =============  ==================

Groups to gate
--------------

A group is gated when it shares one load enable, has 16 or more flops after synthesis, and loads at less than one half of the edges. The input skid entries and the output unit's register pair are port registers, so they stay on free-running leaves whatever their duty. By that rule 120 groups are gated (every entry and lane counted apart), 7,888 flops under about 379 gates.

These groups fall outside the rule:

- ``u_secondary.operand`` loads at 0.994 of the edges, because ``output_index`` is 0 whenever the unit is idle, but changes at only 0.004. It is not gated under its present enable. A narrower enable (only while a pass runs, or at the corner's take) would make it a 64-flop group at about 1% duty.
- The opening descriptor group and the total tags of both engines have 18 flops in the RTL but 10 to 15 after synthesis, so they are left free.
- The wavelet's vertical stage (0.655) and lanes 8 to 15 (0.631) load too often.
- The groups without a shared enable (each unit's remaining registers, including the free-running datapath pipelines of the engines and the 4x4 path) are not candidates.

Two gated groups have no hold multiplexer in release 1.2. The lanes' ``product`` loads at every pulse of the engine clock, and its value is used only when ``coefficient_valid`` and ``active`` hold, so that is its load condition. In the second pass it changes more often than it loads (0.541 against 0.524), which the gate will stop without effect on the accumulator. The transpose memory's ``bank_word`` loads at every edge, but the SRAM holds its read data between reads, so it changes only after a read, at ``macro_valid`` (0.217 loads, 0.217 changes).

The wavelet's two queue entries sit just under one half (0.470 and 0.493) and save about 8 and 7 uW. The 4x4 path's groups meet the rule, but its unit gate is already shut at 99.2% of the edges, so together they save about 5 uW.

Expected saving
---------------

The saving of a group is its flops' clock-pin power times one minus its load share, less the cost of its gates. The clock-pin power is the clock-only internal power of each flop cell, taken as the least that any flop of that cell draws per pulse of its unit's clock (0.987 uW at the full rate for ``SDFHx1_ASAP7_75t_L``, close to the idle corner hold's 1.00 uW), plus the charge of its 0.462 fF clock pin at 0.63 V, 0.195 uW at the full rate. Both scale with the open fraction of the unit gate. The load share is the group's loads over the pulses of its unit's clock, which for an engine is larger than its duty. Each gate costs 1.8 fJ at every pulse of its parent clock, one gate per about 20 flops and at least one per group, which comes to 0.56 mW for the 379 gates. Note that the kit's Liberty gives ``ICGx8DC`` a clock pin of 5.75 fF, or 2.3 fJ a pulse at 0.63 V, which would take about 0.15 mW more.

Summed over the gated groups this gives about 5.6 mW, against the 3.7 mW needed. The largest parts are the output FIFO (0.76 mW), the presented line of the transpose memory (0.54 mW), the line buffer's line and assembly (0.54 and 0.36 mW), the corner hold and the secondary transform's word (0.28 and 0.27 mW), and the odd-half registers of the two engines (0.15 mW a group).

The figure is an estimate from run 22's per-instance power and nothing was gated to measure it. It leaves out the enable logic of the new gates, their internal power beyond the clock pin, a change in the number or size of leaf buffers, and any timing repair that the gates bring. It also assumes that gating does not change the data activity of the gated flops.

Checks on bad inputs
--------------------

``tests/duty/bad_inputs.sh`` runs each tool on an input that must fail and checks the message. All six failed as expected:

.. code-block:: text

   bad_inputs: ok, exit 1: duty: FAIL: verilator could not build the probe, see .../missing_register/build.log
   bad_inputs: ok, exit 1: duty: FAIL: the run timed out after 0.1 s, see .../cut_short/workload.log
   bad_inputs: ok, exit 1: BENCH FAIL: cannot read .../none/workload_in.hex
   bad_inputs: ok, exit 1: duty: FAIL: no count for u_output fifo_data[*] fifo_main_last[*], u_output pair_data[*], u_output remaining
   bad_inputs: ok, exit 1: power-tables: FAIL: no file .../no_instances/power/instances.tsv
   bad_inputs: ok, exit 1: power-tables: FAIL: .../no_column/power/instances.tsv has no column leakage_w

The probe of the first case names ``u_intake.load_primary``, which does not exist, and Verilator refused it (``Can't find definition of 'load_primary'``). The cut-short run was stopped by its time limit, and the missing count is a good log with the output unit's lines removed.

What was not checked
--------------------

- The duty run used the folded RTL of commit 73ba4ae, not run 22's patched copy. The function is the same and the bench gave the same figures, but the activity behind run 22's power came from run 22's own run. Its workload lasted 24,907 ns, about 26,413 cycles, against the 26,405 counted here after reset.
- The mapping of netlist flops to register groups rests on names and on the script's rules. Every one of the 11,689 flops matched a group, but a rule that places a renamed flop in the wrong group within its unit would go unnoticed. The RTL has 11,821 register bits, 132 more than the netlist.
- The unit of a logic cell is the unit of the nearest register it feeds. Logic between units (the engines' reads of the held line, for example) counts with the unit that reads it.
- Repair and hold buffers (1.90 mW together) are not placed in units.
- No power run was made on a gated design, and the saving above is not a measured result.
