Run 19: ECO 1 with balanced scan chains
=======================================

Run 18's database put all three new flops in chain 1, which was then 733 flops long against 730 and 731 for the others. The plan asks for 16 balanced chains, and the project's scan shift and floorplan checks allow a spread of one flop, so both failed their balance items on run 18 (they stood in the pending list). Run 19 adds a step to the ECO, ``eco/eco1_chains.tcl`` (``make eco-chains``), between the second repair round, now routed into ``repair2/routed.odb``, and the final detailed route into ``final/eco1.odb``. The step adds, moves and resizes no cell. It moves new flops, and only new flops, from the longest chain into the shortest chains until the lengths differ by one at most.

The build folder held run 18's stages. ``make eco-db THREADS=8 CPUS=0-7`` at commit 020a95f found the edit, the route and both repair rounds equal by content, routed nothing again for the second round (its old final route was moved to ``repair2/`` with its stamp, whose content names the same inputs), extracted it once in each mode (285 s and 191 s) and then ran the chain step and the final route.

The chain step
--------------

A new flop goes next to the nearest flop of a shortest chain, first ahead of it and then behind it, where both new links keep the repair's 5 ps of hold at FF on estimated wires with ``scan_enable`` free. A place that misses is undone and the next one tried. Its first form, which placed each flop ahead of the nearest flop alone, stopped at a link with -0.5 ps of hold: the flops of chain 3 near the intake belong to the line buffer and the first pass, whose clocks arrive up to 46 ps later at SS than the intake leaf's (261.4 against 307.5 ps for the first place tried), and their links run through hold buffers. The step's log (``build/eco1/chains/log.txt``, 275 s, 4.7 GB):

.. code-block:: text

   eco: chain lengths before 730 733 731 730 730 731 730 731 730 730 731 730 730 731 730 731 (spread 3)
   eco: u_intake.port_armed$_SDFF_PP0_ taken out of chain 1, turned_data\[197\]$_DFFE_PP_/SI now on _007308_
   eco: u_intake.port_armed$_SDFF_PP0_ stitched into chain 0 ahead corner_data\[197\]$_DFFE_PP_, 1.4 um away
   eco: u_intake.skid_recovery\[0\]$_SDFFE_PP0P_ taken out of chain 1, main_data\[9\]$_DFFE_PP_/SI now on _010122_
   eco: next to first_line_data\[231\]$_DFF_P_ in chain 3 the new links would have -0.5 ps of hold at FF ahead of it, -1.4 behind it
   ...
   eco: next to first_line_data\[117\]$_DFF_P_ in chain 3 the new links would have -1.0 ps of hold at FF ahead of it, -1.0 behind it
   eco: u_intake.skid_recovery\[0\]$_SDFFE_PP0P_ stitched into chain 3 behind u_line_buffer.assembly\[2\]\[53\]$_SDFFCE_PP0P_, 24.5 um away
   eco: chain lengths after 731 731 731 731 730 731 730 731 730 730 731 730 730 731 730 731 (spread 1)
   eco: chain balance, scan_enable free, link to turned_data\[197\]$_DFFE_PP_/SI: setup SS 755.3, hold FF 25.0, hold SS 56.9
   eco: chain balance, scan_enable free, link to u_intake.port_armed$_SDFF_PP0_/SI: setup SS 799.1, hold FF 15.2, hold SS 42.7
   eco: chain balance, scan_enable free, link to corner_data\[197\]$_DFFE_PP_/SI: setup SS 809.1, hold FF 15.7, hold SS 40.1
   eco: chain balance, scan_enable free, link to main_data\[9\]$_DFFE_PP_/SI: setup SS 768.2, hold FF 27.8, hold SS 72.2
   eco: chain balance, scan_enable free, link to u_intake.skid_recovery\[0\]$_SDFFE_PP0P_/SI: setup SS 792.0, hold FF 13.4, hold SS 30.3
   eco: chain balance, scan_enable free, link to u_first_pass.quarter_input\[7\]\[7\]$_DFF_P_/SI: setup SS 734.0, hold FF 8.1, hold SS 37.0
   eco: 6 nets to route again: _007308_, _008656_, _010122_, _016250_, eco1_u_intake_skid_recovery_0__QN, eco1_u_intake_port_armed_QN

The first seven places tried for ``skid_recovery[0]`` missed (from -22.2 to +3.9 ps). The links are timed with ``scan_enable`` free because OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so under the shift constraints a link from a gated register has no path in the flow's sessions; sign-off times them. ``skid_recovery[1]`` stays in chain 1. The log prints "ahead" where "ahead of" is meant; the line is left as it is, because changing it would change the step's input and route the database again.

Routing and timing
------------------

The final detailed route (1,694 s on 8 threads, 12.9 GB) ended with 0 violations after 40 in its first iteration, every net routed and 0 antenna violations. ``flow/extract.tcl`` on ``eco1.odb`` then read, in ps:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup SS, func
     - Hold FF, func
     - Hold SS, func
     - Hold FF, shift
     - Hold SS, shift
   * - Release 1.1 (``eco.odb``)
     - +4.4
     - +5.0
     - +14.4
     - +5.1
     - +18.7
   * - Run 18's ``eco1.odb`` (now ``repair2/routed.odb``)
     - +0.8
     - +5.0
     - +14.4
     - +5.1
     - +15.6
   * - Run 19's ``eco1.odb``
     - +0.7
     - +5.0
     - +14.4
     - +5.1
     - +15.5

``make eco-gds`` (75 s) and ``make eco-views`` (156 s at SS, 178 s at FF, one session a corner) followed. The LEF check found the 151 pins and the outline equal to release 1.1's abstract, and ``make eco-copy-views`` copied the new timing models to ``views/eco1/`` (the LEF is unchanged). ``make eco-power-sources`` left the configuration unchanged.

Recorded sign-off figures
-------------------------

``signoff run signoff/avs2_inverse_transform_eco1.toml --only lock,design,bench,size,placement,routing,power,slack,constrained,exceptions,frozen,goals --record --out build/signoff/eco1_record -j 7`` on cores 8 to 14 wrote the ECO's 15 main figures into ``runs/signoff.csv``, which the release run's record check compares with:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 96 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  bench        15 of 15 items passed, 164 s
   PASS  frozen       6 of 6 items passed, 393 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  placement    4 of 4 items passed, 426 s
   PASS  slack        36 of 36 items passed, 604 s
   PASS  power        3 of 3 items passed, 644 s
   PASS  routing      6 of 6 items passed, 974 s
   PASS  exceptions   3 of 3 items passed, 976 s
   PASS  constrained  19 of 19 items passed, 976 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_rate_32x32=1.28 bench_rate_64x64=4 bench_latency_4x4=14 synth_cells=74052 die_area_um2=24254 core_area_um2=22582 cell_area_um2=11737 wire_length_um=3.7795e+05 power_mw=35.968 period_ns=0.943 setup_slack_ns=0.003495 hold_slack_ns=0.005016 timed_endpoints=47512 exceptions=2 excepted_endpoints=0
   SIGNOFF PARTIAL avs2_inverse_transform_eco1 (not signed off): 12 passed; not applicable: record; not run: coverage, mutants, gatesim, equiv, rtl, structure, crossings, macros, grid, antenna, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, rebuilt, levels, faults

Against release 1.1 and run 18 (sign-off's figures; setup and hold in ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Run 18
     - Run 19
   * - Cells added, removed, moved (fill not counted)
     - -
     - 262, 24, 0
     - 262, 24, 0
   * - Nets rerouted (goal at most 620)
     - -
     - 592
     - 610
   * - Setup, func, SS / TT / FF
     - +4.4 / +82.4 / +120.8
     - +3.3 / +82.4 / +121.2
     - +3.5 / +81.1 / +121.1
   * - Hold, func, SS / TT / FF
     - +14.4 / +9.4 / +5.0
     - +14.4 / +9.0 / +5.0
     - +14.4 / +9.4 / +5.0
   * - Setup, shift, SS / FF
     - +5,497.7 / +5,694.4
     - +5,485.8 / +5,692.8
     - +5,485.5 / +5,692.9
   * - Hold, shift, SS / FF
     - +14.4 / +5.0
     - +14.4 / +5.0
     - +14.4 / +5.0
   * - Power at SS, workload (mW)
     - 35.93
     - 35.97
     - 35.97
   * - Wire length (um)
     - 375,438
     - 377,893
     - 377,945
   * - Chain lengths
     - 730 and 731
     - 730 to 733
     - 730 and 731

The 18 nets rerouted beyond the chain step's 6 are neighbours whose wires the detailed router changed. This run did not include sign-off's IR check. ``make eco-intake`` reads the worst slack through the intake on ``eco1.odb`` with the flow's extraction as +0.7 ps of setup at SS (``coeff_data[26]`` to ``u_intake.port_armed``), as in run 18's +0.8 ps, and +6.2 ps of hold at FF and +15.9 ps at SS in the functional mode (+6.2 and +15.5 ps in shift mode).

Own checks on run 19's database
-------------------------------

``make -k eco-scan-shift eco-gate-reset eco-check-floorplan eco-clock-report eco-accumulator-paths eco-intake THREADS=8 CPUS=0-7`` (exit 0):

- Scan shift on ``eco1.v``: all 16 chains shift with 0 wrong bits, the nine chains of 731 flops (0, 1, 2, 3, 5, 7, 10, 13, 15) invert, every one of the 11,689 scan flops is on a chain, and ``balance PASS lengths 730 to 731``.
- Reset gates: PASS from all four starts.
- Floorplan on ``eco1.odb``: every item passes, ``balance`` among them (chain lengths differ by 1).
- Clock report: every SRAM clock pin within its limits and the flops' spread; flop insertion 273.9 to 323.4 ps at SS and 142.1 to 170.4 ps at FF.
- Accumulator record: worst loop +591.6 ps at SS, as in release 1.1.

The view checks and the workload figures read a whole sign-off run of the ECO, and run in the closing ``make signoff``. So do ``equiv``, ``rtl``, ``gatesim``, ``drc``, ``lvs``, ``ir`` and the other checks that this run left out.
