# AVS2 inverse transform partition

`avs2_inverse_transform` turns dequantized AVS2 coefficients into residual samples for the intra reconstruction loop of a 4K set-top decoder. It takes four 16-bit coefficients a cycle on a valid/ready port from the dequantizer and returns four 11-bit residuals a cycle to the reconstruction, bit-exact to the inverse transform of GB/T 33475.2 for every block shape from 4x4 to 64x64, with the secondary transform and the logical (wavelet) transform. It is one flat block on ASAP7 at 1.06 GHz (943 ps), with four `fakeregfile_128x64` SRAMs for the transpose.

![Placed block](doc/placed.png)

The picture shows the final database of run 7 from west (coefficient port) to east (residual port), with fill cells grey. The four SRAMs are black, and each unit's registers have a colour: intake teal, line buffer green, first pass red, secondary transform light pink, 4x4 path brown, transpose pale teal, second pass purple, wavelet dark pink and output yellow. Flat synthesis keeps the unit only in register names, so logic cells are grey too. The 4x4 path sits along the north edge rather than in the channel between the SRAM pairs that the plan gives it. `flow/picture.tcl` and `flow/picture.py` drew it.

## Targets and results

Nothing is signed off yet. The last whole `signoff` run (run 7, `make signoff` in a clean checkout of commit 1b32a06 with the flow fixes of 165104f taken in before the stages they touch, and the RTL of the freeze below) ended in `SIGNOFF FAIL` with 25 checks passed and four failed: `slack` (one hold endpoint), `electrical` (slew and port buffers), `rtl` and `record`. Each miss stands in `signoff/pending` with its figure. The runs are recorded in [runs/](runs/).

| Item | Target | Measured | Source |
|---|---|---|---|
| Function | bit-exact to GB/T 33475.2, every shape | 9 of 9 bench runs pass on the RTL, and on the synthesis and final netlists from three random starts and all ones | `signoff` bench and gatesim, run 7 |
| 32x32 sustained rate | at least 1 sample a cycle | 1.28 | workload run, run 7 |
| 64x64 sustained rate | at least 4 samples a cycle | 4.00 | workload run, run 7 |
| Intra 4x4 latency with secondary transform | at most 18 cycles | 14 | workload run, run 7 |
| Coverage | 90% of lines and branches | 99.88% lines, 99.49% branches | `signoff` coverage, run 7 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff` mutants, run 7 |
| `core_clk` setup at SS with OCV, extracted | 943 ps, slack at least 0 | +1.9 ps | `signoff` slack, run 7 |
| Hold at FF | slack at least 0 | -2.3 ps at one SRAM data input (pending) | `signoff` slack, run 7 |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits, a buffer at each port | 12 pins up to 331.6 ps against 320 ps at SS, 123 ports unbuffered (pending) | `signoff` electrical, run 7 |
| Final netlist against the RTL | proved or simulated equal | 3,132 registers differ, 2,750 unmatched by name (pending); equal to the synthesis netlist | `signoff` rtl and equiv, run 7 |
| Clock | built tree, slew at most 60 ps, port registers within 30 ps of the mean | 278 ps mean arrival at SS, 40 ps skew, 27.8 ps slew | `signoff` clocks, run 7 |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC violations, LVS clean | `signoff` routing, drc, lvs, run 7 |
| Static IR per rail | at most 3% | 1.89% (11.9 mV), bumps as sources | `signoff` ir, run 7 |
| Power at SS, workload | reported | 36.0 mW, of which SRAMs 11.6 mW and clock 5.8 mW | `signoff` power, run 7 |
| Synthesized cells | at most 150,000 (1.5 times the 100,000 ceiling) | 74,554 (planned 50,000) | `signoff` size, run 7 |
| Placed cells | 100,000 ceiling | 75,284 | `signoff` placement, run 7 |
| Outline | 1.6:1, 54% starting utilization | core 190.08 by 118.80 um (1.600), 53.8% after the scan swap | floorplan log, run 7 |
| SLVT share | at most 25% of cells | 0.3% | flow report, run 7 |
| Scan | full scan, 16 chains | 16 chains of 732 or 733 flops, each flushed in simulation | `make scan-shift`, run 7 |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 supply only | `signoff` routing, run 7 |

## RTL freeze

The RTL is frozen at commit 1bbd8df with `LANES` = 16. It synthesizes to 74,554 cells with 11,724 flops, and placement holds 75,284 cells (run 7). The outline that follows is a core of 190.08 by 118.80 um (1.600:1), sized for 54% utilization after the scan swap, inside a die of 194.40 by 123.12 um. From here an RTL change needs a reason from a report, a review or a failing test.

## Status

Closed in run 7: the bench, gate-level simulation of both netlists, coverage, mutants, synthesis size, equivalence of the final and synthesis netlists, structure, crossings, placement, macros, grid, routing, DRC, LVS, power, static IR, clocks, setup in both modes at every corner, the SDC and exception checks, and the goals. The project's own floorplan, scan shift and four-state checks pass.

Open:

- One hold endpoint misses by 2.3 ps at FF, and 12 pins miss the slew limit by up to 11.6 ps at SS. The flow now repairs slew with 10% to spare after global route, which run 7 did not have, and a post-route ECO stage repairs slew, setup and hold on extracted wires. On a routed database of the frozen netlist (run 10) the stage took setup at SS from -16.4 to +5.8 ps and hold at FF from +0.7 to +5.1 ps, and sign-off's slack and electrical checks then passed every item. No whole sign-off run has been through the stage yet.
- 123 ports meet logic without a buffer. The flow now buffers every port but the clock ahead of the tree, which passed sign-off's electrical check on the older database of run 5 but has not been run on the frozen RTL.
- The `rtl` check fails: 2,750 registers of the final netlist find no partner by name in the RTL, and the next states of 3,132 differ. The final netlist is proved equal to the synthesis netlist, and every bench run passes on both, so the cause is taken to be in how flat synthesis names and merges registers, but it has not been found.
- `runs/signoff.csv` does not exist yet, so the `record` check cannot pass.
- `make views` has been run only on an unrouted database (LEF, timing model and netlist written); its parasitics step needs the routed one, and the views are not yet checked by `signoff`'s rebuilt check.
- The design is larger than the plan's 50,000 cells (74,554 synthesized), well within the limits.
- The 4x4 path is placed along the north edge instead of in the SRAM channel.
- The transpose memory presents one assembled row instead of a ping-pong pair, and the wavelet keeps one low-band row and a two-beat queue. The stated rates hold; rows of 4 or 8 coefficients take about 5 cycles each.
- An intra 8x8 luma stream with the secondary transform runs at 0.89 samples a cycle, because the secondary transform computes one result a cycle. No rate is specified for that case.
- Repair warns of 261 one-pin nets in the multiply-accumulate lanes (`product_hold`, `product_load` and the adder's kept generate and propagate bits), which may be logic that serves no function. It has not been traced yet.
- Margins are thin: +1.9 ps setup at SS in run 7, and 41.8 ps of flop skew at SS from the gated branches against the free-running tree, which was not tuned.
- The bench prints the rate figures but does not fail on a low rate, so a change that only slows the block is caught by the goals check and not by the bench.

## Documents

The specification is in [doc/plan.rst](doc/plan.rst) (units, rates, timing structure, clocks, floorplan and budgets) and [doc/interface.rst](doc/interface.rst) (ports, beat formats, ordering, reset and the arithmetic). The review findings and their tests are in [doc/design_review.rst](doc/design_review.rst), and each run that decided something is recorded in [runs/](runs/).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it counts as signed off. It also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest and NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Build and test

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, global placement with chain stitching, and placement, into `build/flow/` |
| `make gds` | the clock tree, repair, global and detailed routing, fill, the final database, DEF, netlist and GDS |
| `make signoff` | every stage to GDS, the power sources, a whole `signoff` run into `build/signoff/full`, and the project's own clock, floorplan, four-state, scan shift and reset-gate checks |
| `make views` | the hand-off LEF, timing models at SS and FF, netlist, parasitics and constraints, into `build/flow/views` |
| `make report` | placed timing with `scan_enable` held at 0, and the 50 worst accumulator loops |
| `make picture` | the layout picture above |
| `make ci` | the model's self-test, `signoff` lock, design, bench, coverage and mutants, the four-state reset check, the flow through global placement with its checks, the floorplan check, and `signoff run --early` |
| `bash .ci/run` | installs what the tests need and runs `make ci` |

Each stage is redone when the content of its inputs changes. `build/` may be a link to a folder outside the checkout.
