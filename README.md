# AVS2 inverse transform partition

`avs2_inverse_transform` turns dequantized AVS2 coefficients into residual samples for the intra reconstruction loop of a 4K set-top decoder. It takes four 16-bit coefficients a cycle on a valid/ready port from the dequantizer and returns four 11-bit residuals a cycle to the reconstruction, bit-exact to the inverse transform of GB/T 33475.2 for every block shape from 4x4 to 64x64, with the secondary transform and the logical (wavelet) transform. It is one flat block on ASAP7 at 1.06 GHz (943 ps), with four `fakeregfile_128x64` SRAMs for the transpose.

![Placed block](doc/placed.png)

The picture shows the final database of run 8 from west (coefficient port) to east (residual port), with fill cells grey. The four SRAMs are black, and each unit's registers have a colour: intake teal, line buffer green, first pass red, secondary transform light pink, 4x4 path brown, transpose pale teal, second pass purple, wavelet dark pink and output yellow. Flat synthesis keeps the unit only in register names, so logic cells are grey too. The 4x4 path sits along the north edge between the intake and the output merge, where the plan places it since run 11. `flow/picture.tcl` and `flow/picture.py` drew it.

## Targets and results

Nothing is signed off yet. The last whole `signoff` run is run 8: `make signoff` with 8 threads in a clean checkout of commit a35d8ac, which holds the RTL of the freeze below, the frozen outline, the port buffers and the slew margin. It ended in `SIGNOFF FAIL` with 25 checks passed. Setup missed by 16.4 ps at SS at five endpoints, the `rtl` check failed as run 9 had found for that synthesis, and `record` has no recorded figures yet. Each open item stands in `signoff/pending` with its figure, and the runs are recorded in [runs/](runs/).

| Item | Target | Measured | Source |
|---|---|---|---|
| Function | bit-exact to GB/T 33475.2, every shape | 9 of 9 bench runs pass on the RTL, and on the synthesis and final netlists from random and all-ones starts | `signoff` bench and gatesim, run 8 |
| 32x32 sustained rate | at least 1 sample a cycle | 1.28 on the RTL and on both netlists | workload run, run 8 |
| 64x64 sustained rate | at least 4 samples a cycle | 4.00 on the RTL and on both netlists | workload run, run 8 |
| Intra 4x4 latency with secondary transform | at most 18 cycles | 14 on the RTL and on both netlists | workload run, run 8 |
| Coverage | 90% of lines and branches | 99.88% lines, 99.49% branches | `signoff` coverage, run 8 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20; the seven survivors are argued unobservable at the ports (run 12) | `signoff` mutants, run 8 |
| `core_clk` setup at SS with OCV, extracted | 943 ps, slack at least 0 | -16.4 ps at five lane product bits (pending) | `signoff` slack, run 8 |
| Hold at FF and SS, both modes | slack at least 0 | +0.7 ps at FF | `signoff` slack, run 8 |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits, a buffer at each port | no miss | `signoff` electrical, run 8 |
| Final netlist against the RTL | proved or simulated equal | 3,132 registers differ in run 8 (pending); the scan database of the fixed synthesis passes, with 21 of 36,197 points on random cycles (run 9) | `signoff` rtl, runs 8 and 9 |
| Final against synthesis netlist | proved equal | equal | `signoff` equiv, run 8 |
| Clock | built tree, slew at most 60 ps, port registers within 5% of the period (47.2 ps) of the mean | 271 ps mean arrival at SS, 27.2 ps slew, port registers within 46.5 ps, 91.5 ps skew | `signoff` clocks, run 8 |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC violations, LVS clean; the SRAM is an empty cell in the GDS, known by its abstract only | `signoff` routing, drc, lvs, run 8 |
| Static IR per rail | at most 3% | 1.70% (10.7 mV), bumps as sources, an estimate because the SRAM currents come from its typical-only model | `signoff` ir, run 8 |
| Power at SS, workload | reported | 36.0 mW, of which SRAMs 11.6 mW (estimate from the SRAM's typical-only model) and clock 5.7 mW | `signoff` power, run 8 |
| Synthesized cells | 100,000 ceiling | 73,951 (first estimate 50,000) | `signoff` size, run 8 |
| Placed cells | 100,000 ceiling | 74,897 | `signoff` placement, run 8 |
| Outline | die at most 24,254 um2, 1.6:1, 54% starting utilization | die 196.992 by 123.12 um (24,253.7 um2, 1.600), core 190.08 by 118.80 um, 54.1% with taps at the start, 57.3% at the end | `signoff` goals and the floorplan check, run 8 |
| SLVT share | at most 25% of cells | 0.3% | accumulator record, run 8 |
| Accumulator loops at SS with OCV | reported | worst +589.9 ps, no SLVT cell on the 50 worst | `make accumulator-paths`, run 8 |
| Scan | full scan, 16 chains | 16 chains of 732 or 733 flops, each flushed in simulation | `make scan-shift`, run 8 |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 supply only | `signoff` routing, run 8 |

## RTL freeze

The RTL is frozen at commit 1bbd8df with `LANES` = 16. With the flow of commit a35d8ac it synthesizes to 73,951 cells with 11,724 flops, and placement holds 74,897 cells (run 8). Synthesis now maps arrays to one register a word and leaves state machines as written, which gives 74,015 cells with 11,686 flops (runs 9 and 13). The outline is frozen too: a core of 190.08 by 118.80 um (1.600:1) inside a die of 196.992 by 123.12 um (1.6:1), which the floorplan lays out from fixed figures, so a netlist change shows as a change of utilization. From here an RTL change needs a reason from a report, a review or a failing test.

## Status

Closed in run 8: the bench, gate-level simulation of both netlists, coverage, mutants, synthesis size, equivalence of the final and synthesis netlists, structure, crossings, placement, macros, grid, routing, DRC, LVS, power, static IR, clocks, hold in both modes at every corner, slew, capacitance, fanout and port buffers, the SDC and exception checks, and the goals, the die area among them. The project's own clock report, scan shift, reset-gate and four-state checks passed on its final database, and the floorplan check passed on a copy of its global placement (its own run failed only because that checkout's script predates the frozen outline).

Open:

- Setup misses by 16.4 ps at SS in run 8, at five product bits of first-pass lanes behind the coefficient broadcast to all 16 lanes. The flow now has a post-route ECO stage (`make eco`, between detailed routing and the finish) that extracts the routed wires, repairs slew, setup at SS and hold in both modes on them, legalizes only the changed cells and routes them again. On a copy of run 8's routed database (run 10) it took setup at SS from -16.4 to +5.8 ps and hold at FF from +0.7 to +5.1 ps, with 0 router violations, and sign-off's slack and electrical checks passed every item on the result (+5.83 ps setup at SS). No whole `make signoff` has gone through the stage yet, and routing, DRC, LVS and clock checks have not run on its output.
- The `rtl` check failed in runs 7 and 8 because synthesis merged array words into wide rows and moved registers into memory read ports. Synthesis now maps arrays to one register a word and keeps state machines as written, and the check passes on the scan database of that flow (run 9). With FSM extraction left on it fails on a recoded state register (run 9c). No whole run has confirmed it on a final database yet.
- Run 13 takes that synthesis through global route: -14.0 ps at SS and +4.8 ps hold at FF after repair on estimated wires, close to run 8's -18.9 ps and +0.3 ps at the same point. It did not reach sign-off before this landing.
- `runs/signoff.csv` does not exist yet, so the `record` check cannot pass. `make signoff RECORD=1` writes it.
- The hand-off views were built from run 8's routed database and read back with `make check-views` against run 8's sign-off. Every compared port is within its bound: setup at SS on 84 ports (the other 63 inputs start no endpoint's worst path in sign-off's list), and at FF hold on 83 inputs and setup on 64 outputs. The LEF and the two timing models are not yet in `views/`, because they must come from the closing run, so `signoff`'s rebuilt check stands in the pending list.
- The timing models carry no on-chip variation, because `write_timing_model` leaves out the derates of the constraints (a small model written with 50% derates equalled one written without). The chip must apply its own derates to the block. The models also give only the late clock-to-output time (a small test with a short and a long path to one output gave only the long one), so hold at the outputs reads better from a model than from sign-off (by up to 96.9 ps at `residual_data[5]` on run 8's FF model). `scan_enable` has no arc, because the functional constraints hold it at 0.
- Clock skew at SS was 91.5 ps in run 8, and the port registers sat within 46.5 ps of the mean against a limit of 47.2 ps. Hanging the SRAM gates on the free-running trunk delays its registers by about 22 ps against the unit branches. The tree stage now puts a buffer ahead of a unit gate whose branch is more than 12.5 ps early. On run 13's placement that gives branch means of 307 to 331 ps, a spread of 24 ps against 28 ps without it, which has not yet been timed through routing.
- Margins are thin: hold at FF was +0.7 ps in run 8.
- The design is larger than the first estimate of 50,000 cells (about 74,000), well within the limits.
- Seven mutants survive. Each is argued unobservable at the ports (run 12), but the argument for mutants 16 and 90 rests on simulation, and that for mutant 104 holds only at 16 lanes.
- The plan's promise that a bank's clock runs only when the bank is accessed is checked by `make sram-clock` on the RTL only, in two-state simulation with `scan_enable` at 0. Every bench run keeps it at every bank and pin.
- The transpose memory presents one assembled row instead of a ping-pong pair, and the wavelet keeps one low-band row and a two-beat queue. The stated rates hold; rows of 4 or 8 coefficients take about 5 cycles each.
- An intra 8x8 luma stream with the secondary transform runs at 0.89 samples a cycle, because the secondary transform computes one result a cycle. No rate is specified for that case.

## Documents

The specification is in [doc/plan.rst](doc/plan.rst) (units, rates, timing structure, clocks, floorplan and budgets) and [doc/interface.rst](doc/interface.rst) (ports, beat formats, ordering, reset and the arithmetic). The hand-off views, their limits and their checks are described in the integration notes, [doc/integration.rst](doc/integration.rst). The review findings and their tests are in [doc/design_review.rst](doc/design_review.rst), and each run that decided something is recorded in [runs/](runs/).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it counts as signed off. It also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest and NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Build and test

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, global placement with chain stitching, and placement, into `build/flow/` |
| `make gds` | the clock tree, repair, global and detailed routing, the post-route ECO stage, fill, the final database, DEF, netlist and GDS |
| `make signoff` | every stage to GDS, the power sources and the hand-off views, a whole `signoff` run into `build/signoff/full`, and the project's own clock, floorplan, four-state, SRAM clock, scan shift, reset-gate and view checks, the workload figures and the accumulator loops |
| `make views` | the hand-off GDS, LEF abstract, timing models at SS and FF, netlist, SPEF for each corner and the constraints of both modes, from the final database into `build/flow/views` |
| `make check-views` | reads the LEF and both timing models back in OpenROAD, Yosys and OpenSTA, and compares the models' port slack with sign-off's |
| `make copy-views` | copies the built LEF and timing models to `views/`, where sign-off's rebuilt check compares them with the next build |
| `make accumulator-paths` | the 50 worst accumulator loops at SS on the final database with its SPEF, by lane, Vt mix and critical input |
| `make workload-figures` | the sustained rates and the intra 4x4 latency of the workload run on the RTL and both netlists, from `build/signoff/full` |
| `make report` | placed timing with `scan_enable` held at 0, and the 50 worst accumulator loops |
| `make unit-report` | where one unit's cells lie on the placed database, its nets by neighbour, and setup at SS into and out of its registers (`UNIT`, default `u_transform_4x4`) |
| `make port-paths` | setup at SS from `residual_ready` and into `coeff_ready` and `residual_valid`, on the final database and its SPEF (`PORT_ODB` and an empty `PORT_SPEF` time a placed database instead) |
| `make picture` | the layout picture above, from the final database (`PICTURE_ODB` names another) |
| `make bench-bad-inputs` | the workload run with `residual_ready` high in one cycle of eight, which must fail both rate targets and the 4x4 latency target |
| `make sram-clock` | every bench run on the RTL, with the `wclk` and `rclk` pins of each SRAM bank checked in every cycle: one rising edge at the `core_clk` edge when the pin's strobe or the bank's reset is asserted, none otherwise, and at least 128 write and 128 read edges per bank in each run |
| `make sram-clock-bad-inputs` | the SRAM clock test on five broken copies of the RTL in the build folder (a gate held open, a lost read, a write gate without its reset term, a read gate on the inverted clock, a bank never written), each of which must fail with its own violation |
| `make ci` | the model's self-test, `signoff` lock, design, bench (whose workload run fails on a rate or latency below target), coverage and mutants, the four-state reset check, the SRAM clock test, the flow through global placement with its checks, the floorplan check, and `signoff run --early` |
| `bash .ci/run` | installs the packages that the steps need, runs each step of `make ci` on its own (on past a failure), prints how many passed and failed, and exits with an error if any failed |

Each stage is redone when the content of its inputs changes. `build/` may be a link to a folder outside the checkout.
