# Releases 1.0 to 1.2

Releases 1.0 to 1.2 of the partition were built before the power recovery of release 2.0. Each stays buildable from its tag: check out the tag in a clean clone and run `make signoff` there (for release 1.2, `make signoff RELEASE=1 SIGNOFF_SEQUENTIAL=1`, which builds release 1.1 first and then ECO 1 on its final database). This page keeps their targets, figures and open items as they stood at release 1.2 (commit 78e6c0c). Since then ECO 1 has been folded into the RTL, so the ECO's patches, scripts, configuration and make targets described under ECO 1 below exist only in those tags.

## Targets and results at release 1.2

### Release 1.2, the delivered design

`signoff` gave `SIGNOFF PASS` on the ECO's configuration with `--release` in run 22 (31 checks passed, three not applicable), and `SIGNOFF PASS` on the frozen configuration (30 passed, four not applicable), in one `make signoff RELEASE=1 SIGNOFF_SEQUENTIAL=1` at commit dc7b497 in a clean checkout. Its build folder held the stages of runs 20 and 21 of the same clean clone, which it found equal by content; run 20 built the frozen design from an empty build folder and run 21 the ECO ([runs/release-1.2.rst](../runs/release-1.2.rst)). Every own check of both designs passed in run 22. The figures below are run 22's; where the ECO's table shows no row, the figure is release 1.1's below.

| Item | Target | Measured on the ECO database | Source |
|---|---|---|---|
| Function | bit-exact, and the recovery of the specification's section Errors, Recovery (ECO 1) | 12 of 12 bench runs pass on the patched RTL, three of them holding the nine recovery tests, and on the synthesis and final netlists from random and all-ones starts | `signoff` bench and gatesim |
| 32x32 and 64x64 sustained rates, intra 4x4 latency | at least 1 and 4 samples a cycle, at most 18 cycles | 1.28, 4.00 and 14 on the RTL and both netlists | workload run, `make eco-workload-figures` |
| Coverage | 90% of lines and branches | 99.88% lines, 99.49% branches | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20, the same seven survivors as release 1.1 | `signoff` mutants |
| `core_clk` setup at SS with OCV, extracted | slack at least 0 | +3.5 ps in the functional mode (`coeff_data[26]` to the new `u_intake.port_armed`), +5,485.5 ps in shift | `signoff` slack |
| Hold at FF and SS, both modes | slack at least 0 | +5.0 ps at FF, +14.4 ps at SS | `signoff` slack |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | no miss | `signoff` electrical |
| Final netlist against the patched RTL | proved or simulated equal | equal: 11,848 of 11,869 registers proved, the other 21 points equal in 64 random runs of 20,000 cycles | `signoff` rtl |
| Final netlist against the patched synthesis | proved equal | equal | `signoff` equiv |
| Kept from release 1.1 | ports, pins, pin order, outline, clock tree (the three new flops excepted by name) | 0 changes | `signoff` frozen |
| ECO size | cells moved 0, added at most 264, removed at most 28, nets rerouted at most 620 | 0 moved, 262 added, 24 removed, 610 nets rerouted | `signoff` goals |
| Clock | as release 1.1 | 280.8 ps mean arrival at SS, 47.8 ps slew, port registers within 25.0 ps | `signoff` clocks |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC violations, LVS clean | `signoff` routing, drc, lvs |
| Static IR per rail | at most 3% | 1.70% (10.7 mV), an estimate because the SRAM currents come from its typical-only model | `signoff` ir |
| Power at SS, workload | reported | 35.97 mW (estimate from the SRAM's typical-only model) | `signoff` power |
| Placed cells, wire | 100,000 ceiling | 75,089 cells, 377,945 um of wire | `signoff` placement, routing |
| Scan | 16 chains | 16 chains of 730 or 731 flops, 11,689 flops, each chain flushed in simulation | `make eco-scan-shift` |

### Release 1.1


`signoff` gave `SIGNOFF PASS` in run 16, with 29 checks passed and five not applicable. Run 16 was one `make signoff RECORD=1 THREADS=8 CPUS=0-7` in a clean checkout of commit 9c64973 with an empty build folder, so every stage, the views and the sign-off run came from committed files ([runs/r16-clean-run.rst](../runs/r16-clean-run.rst)). The project's own checks all pass: the clock report, the floorplan, four-state, SRAM clock, scan shift, reset-gate and view checks, the workload figures and the accumulator record. Every figure of run 16 equals run 15's, whose database is release 1.1 (see Releases), and its recorded figures left `runs/signoff.csv` unchanged (last written at commit 4fbd801). The figures below come from run 16.

| Item | Target | Measured | Source |
|---|---|---|---|
| Function | bit-exact to GB/T 33475.2, every shape | 9 of 9 bench runs pass on the RTL, and on the synthesis and final netlists from random and all-ones starts | `signoff` bench and gatesim |
| 32x32 sustained rate | at least 1 sample a cycle | 1.28 on the RTL and on both netlists | workload run, `make workload-figures` |
| 64x64 sustained rate | at least 4 samples a cycle | 4.00 on the RTL and on both netlists | workload run, `make workload-figures` |
| Intra 4x4 latency with secondary transform | at most 18 cycles | 14 on the RTL and on both netlists | workload run, `make workload-figures` |
| Coverage | 90% of lines and branches | 99.88% lines, 99.49% branches | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20; the seven survivors are argued unobservable at the ports, and mutants 16, 90 and 109 are proved so (run 12's record) | `signoff` mutants |
| `core_clk` setup at SS with OCV, extracted | 943 ps, slack at least 0 | +4.4 ps in the functional mode, +5,498 ps in shift | `signoff` slack |
| Hold at FF and SS, both modes | slack at least 0 | +5.0 ps at FF, +14.4 ps at SS | `signoff` slack |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits, a buffer at each port | no miss | `signoff` electrical |
| Final netlist against the RTL | proved or simulated equal | equal: 11,845 of 11,866 registers proved, the other 21 points equal in 64 random runs of 20,000 cycles | `signoff` rtl |
| Final against synthesis netlist | proved equal | equal | `signoff` equiv |
| Clock | built tree, slew at most 60 ps, port registers within 5% of the period (47.2 ps) of the mean | 280.6 ps mean arrival at SS, 47.8 ps slew, port registers within 24.9 ps, 42.7 ps skew | `signoff` clocks |
| SRAM clock pins | within the flops' spread at SS and FF (the plan) | all 8 within 9.6 ps of the flop mean at SS (flops 273.9 to 323.4 ps) and 6.3 ps at FF (142.1 to 170.1 ps); run 14 had bank 3's write clock 31.9 ps after the last flop at SS | `make clock-report` |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC violations, LVS clean; the SRAM is an empty cell in the GDS, known by its abstract only | `signoff` routing, drc, lvs |
| Static IR per rail | at most 3% | 1.70% (10.7 mV), bumps as sources, an estimate because the SRAM currents come from its typical-only model | `signoff` ir |
| Power at SS, workload | reported | 35.9 mW, of which SRAMs 11.6 mW (estimate from the SRAM's typical-only model) and clock 5.7 mW | `signoff` power |
| Synthesized cells | 100,000 ceiling | 74,011 (first estimate 50,000) | `signoff` size |
| Placed cells | 100,000 ceiling | 74,851 | `signoff` placement |
| Outline | die at most 24,254 um2, 1.6:1, 54% starting utilization | die 196.992 by 123.12 um (24,253.7 um2, 1.600), core 190.08 by 118.80 um, 54.0% at the start of placement, 57.3% at the end | `signoff` goals and the floorplan check |
| SLVT share | at most 25% of cells | 0.4% | accumulator record |
| Accumulator loops at SS with OCV | reported | worst +591.6 ps, no SLVT cell on the 50 worst | `make accumulator-paths`, [runs/r15-accumulator-loops.txt](../runs/r15-accumulator-loops.txt) |
| Scan | full scan, 16 chains | 16 chains of 730 or 731 flops, each flushed in simulation | `make scan-shift` |
| Signal layers | M1 to M7 | M2 to M7 used, M8 and M9 supply only | `signoff` routing |

## RTL freeze

The RTL is frozen at commit 1bbd8df with `LANES` = 16. Synthesis maps arrays to one register a word and leaves state machines as written, which gives 74,011 cells with 11,686 flops (runs 14 and 15). The outline is frozen too: a core of 190.08 by 118.80 um (1.600:1) inside a die of 196.992 by 123.12 um (1.6:1), which the floorplan lays out from fixed figures, so a netlist change shows as a change of utilization. From here an RTL change needs a reason from a report, a review or a failing test.

## Releases

Release 1.2 is commit dc7b497, tagged `v1.2`: release 1.1 with ECO 1. It carries the ECO's database, built by `make eco-db` from release 1.1's final database as make rebuilds it, and the ECO's views in `views/eco1/`. `signoff run signoff/avs2_inverse_transform_eco1.toml --release`, run by `make signoff RELEASE=1 SIGNOFF_SEQUENTIAL=1` on that commit (run 22), gave `SIGNOFF PASS` with 31 checks passed, the record check among them, and three not applicable; the frozen configuration gave `SIGNOFF PASS` in the same make, and every own check of both passed ([runs/release-1.2.rst](../runs/release-1.2.rst)). The ECO is closed in release 1.2. To build it: `make eco-db eco-gds eco-views` (which first makes release 1.1's database), or `make signoff` for both designs and all checks.

Release 1.1 is commit e5f3ec1, tagged `v1.1`. It carries run 15's database and views, which `make gds views` rebuilds byte for byte in its database (run 20). Its flow differs from the one that built run 15 (commit b5af531) only in the chain fold's port guard (9c64973), which by reading changes nothing where the old search ran without error, as it did in run 15. `signoff run signoff/avs2_inverse_transform.toml --release` on it, against run 15's build, gave `SIGNOFF PASS` with 30 checks passed, the record check among them, and four not applicable ([runs/release-1.1.rst](../runs/release-1.1.rst)). Sign-off and every project check pass on run 15, so the block is closed in release 1.1.

Release 1.0 is commit 997532a, tagged `v1.0`. It carries run 14's database and views, built by the flow of commit 1bdffce, whose stage inputs that commit keeps unchanged. `signoff run signoff/avs2_inverse_transform.toml --release` on it gave `SIGNOFF PASS` (30 checks passed, the record check among them, and four not applicable; [runs/release-1.0.rst](../runs/release-1.0.rst)). In release 1.0 the block is not closed: the project's clock report fails there, with bank 3's SRAM write clock 31.9 ps after the last flop at SS and 10.3 ps after it at FF and bank 2's 4.2 ps before the first flop at FF, and it stands in that commit's pending list. Release 1.1 closes it.

## Status at release 1.2

Closed in run 22, at commit dc7b497, for both release 1.2 (the ECO's configuration, under the release bars) and release 1.1 (the frozen configuration): every `signoff` check, with `SIGNOFF PASS` on both, and every project check of both designs: the clock report, the floorplan, four-state, SRAM clock, scan shift, reset-gate and view checks, the workload figures and the accumulator record. The hand-off views in `views/` (release 1.1) and `views/eco1/` (release 1.2) equal the ones that run 21 built, by sign-off's rebuilt checks. `.ci/run` passed 8 of 8 steps, `ci-eco` among them, in 573 s on cores 8 to 14 with an empty home folder, on a fresh clone of commit 69e5733 (the commits after it change only the order of the runs in `make signoff`, one prerequisite of the ECO's accumulator record, and documents).

Open:

- In run 21, the first `make signoff` to build the ECO from an empty ECO build folder, the ECO's accumulator record stopped, because its target did not make the ECO's SPEF. Commit dc7b497 fixes the prerequisite, and run 22 passed it; no run has yet gone from an entirely empty build folder to the closing line in a single `make signoff` at that commit.
- Setup at SS has +3.5 ps in release 1.2 against +4.4 ps in release 1.1, on the new intake register `u_intake.port_armed`.
- Margins are thin: setup +4.4 ps at SS and hold +5.0 ps at FF in runs 15 and 16. The post-route stage judges its sizing on estimated wires for the nets it changes; in run 15 that estimate was 2.8 ps better than the extraction after routing, and on a pass without the chain folding 42 ps better.
- The slew repair of the placement stage lays long nets with many loads as chains of buffers, which the post-route stage folds only on paths within 20 ps of the limit. Run 17 buffered the high-fanout nets by gain before placement instead ([runs/r17-gain-buffering.rst](../runs/r17-gain-buffering.rst)). It was better at every stage up to routing, but ended at -7.3 ps after the post-route stage, with 15% more wire and 4,500 more cells, so the flow keeps the chains. A tree built on placed sinks has not been tried.
- A path that ends at an output port stopped the chain fold with its 'not driven by' error, because OpenSTA gives the port's buffer as the port's cell and the buffer then stood twice in a run. Commit 9c64973 skips top-level ports and never takes one buffer twice in a run; a five-buffer chain ending at an output port, in a scratch OpenROAD session, folds with the change and stops with that error without it. Run 16 used it, with the same figures as run 15, so it changed nothing on this database. No full run has had a chain that ends at a port.
- The design is larger than the first estimate of 50,000 cells (about 75,000), well within the limits.
- Seven mutants survive. Mutants 90 and 109 are proved to change nothing (`make mutant-proofs`, the Proofs section of run 12's record). Mutant 16 is proved to leave every port of the second pass unchanged, `result_data` included while a result is valid, at 16 lanes. That proof assumes that both engines power up in the same state, and that two copies of the output stage's slot sum agree on equal inputs, which no tool checked. Its bad input fails on the output selects, not at `result_data` itself. Mutants 3, 7, 15 and 104 are argued by reading and simulation (run 12), and the argument for 104 holds only at 16 lanes. Each proof assumes that an engine can be judged in the time of its own gated clock, which is argued from the RTL.
- The plan's promise that a bank's clock runs only when the bank is accessed is checked by `make sram-clock` on the RTL only, in two-state simulation with `scan_enable` at 0. Every bench run keeps it at every bank and pin.
- The timing models carry no on-chip variation, because `write_timing_model` leaves out the derates of the constraints. They also give only the late clock-to-output time, so hold at the outputs reads better from a model than from sign-off, and `scan_enable` has no arc. The integration notes say how to allow for this.
- The transpose memory presents one assembled row instead of a ping-pong pair, and the wavelet keeps one low-band row and a two-beat queue. The stated rates hold; rows of 4 or 8 coefficients take about 5 cycles each.
- An intra 8x8 luma stream with both secondary steps runs at 0.88 samples a cycle (73 cycles a block), because the secondary transform computes one result a cycle. No rate is specified for that case.

## ECO 1 (tags v1.2 and earlier)

ECO 1 lets the partition leave its error state without a reset: bit 59 of a configuration packet becomes `clear_error`, and a recovery packet ends the error window (the specification's section Errors, Recovery (ECO 1)). It is built from release 1.1 without changing its RTL, testbench, model or flow. `make eco-source` applies the patches in `eco/` to a copy in `build/eco1/source`, and the ECO's database, netlist, GDS and views are written under `build/eco1`. Its sign-off configuration is `signoff/avs2_inverse_transform_eco1.toml`, whose design file `eco/design.json` names the patched copy.

`make signoff` first makes the frozen design with its own settings, because the ECO starts from its final database. The frozen sign-off run then starts on `FROZEN_SIGNOFF_CPUS` (default 8-14) with `FROZEN_SIGNOFF_THREADS` (default 7), while the ECO is built on `CPUS` with `THREADS` (default 0-7 and 8, the count at which its stages repeat), and the ECO's sign-off run follows on those CPUs. The two runs thus overlap only in the frozen run's last check, `rtl`: started together on this 48 GB machine, the frozen run was stopped by the out-of-memory handler 23 minutes in, in a make signoff of commit fccd10f. `SIGNOFF_SIDE=1` starts them together instead, the frozen one on `CPUS` with `THREADS` and the ECO's on `ECO_CPUS` (default 8-14) with `ECO_THREADS` (default 7), and `SIGNOFF_SEQUENTIAL=1` runs one after the other on `SIGNOFF_CPUS` (default 0-14) with `SIGNOFF_THREADS` (default 14). `RECORD=1` writes the ECO run's figures into `runs/signoff.csv` and `FROZEN_RECORD=1` the frozen run's. With both, the ECO's run waits for the frozen one, because both rewrite that file. `RELEASE=1` runs the ECO's configuration with `--release`, whose record check compares the run with the ECO's figures already in `runs/signoff.csv`, so it is used without `RECORD`. The frozen own checks follow, then the ECO's, and the last line reads, for example:

    signoff: sign-off run exit 0, own checks exit 0; ECO 1 sign-off run exit 1, own checks exit 2

The target fails unless all four are 0. An exit of `none` means that the ECO's sign-off run did not start, because something it needs could not be made.

| Command | What it does |
|---|---|
| `make eco-source` | copies the RTL, testbench and model into `build/eco1/source`, applies every patch in `eco/` (failing on one that does not apply exactly) and writes the patched vectors |
| `make eco-synth` | synthesizes the patched RTL with the frozen synthesis script into `build/eco1/synth/netlist.v` |
| `make eco-cones` | compares the frozen and patched synthesis and writes the cones of the changed and new registers (`eco/cones.py`) |
| `make eco-db` | copies the cones into release 1.1's final database, places them in fill, routes the changed nets, repairs setup in two rounds on extracted wires, and balances the scan chains, into `build/eco1/final/eco1.odb` (`eco/eco1.tcl`, `eco/eco1_route.tcl`, `eco/eco1_repair.tcl`, `eco/eco1_chains.tcl`) |
| `make eco-chains` | the chain step alone: moves new flops from the longest chain into the shortest chains until the lengths differ by one at most, each to the nearest place whose new links keep 5 ps of hold at FF, adding and moving no cell (`eco/eco1_chains.tcl`) |
| `make eco-gds`, `make eco-views` | the ECO's DEF, netlist, SPEF and GDS, and its hand-off views in `build/eco1/views`, with the abstract's pins and outline checked against release 1.1's |
| `make eco-copy-views` | copies the ECO's LEF and timing models to `views/eco1/`, where the ECO's rebuilt check compares them with the next build |
| `make eco-intake` | the intake's worst setup and hold paths on the ECO's extracted database, in each mode |
| `make eco-power-sources` | writes the bumps over the ECO database into the ECO's configuration, as `make power-sources` does for the frozen one (the grid is the same, so the text must not change) |
| `make eco-signoff-run` | the ECO's GDS, views and power sources, then a whole `signoff` run into `build/signoff/eco1`, with its exit in `build/signoff/eco1.status` |
| `make eco-checks` | every own check on the ECO with `make -k`, each into its own folder under `build/eco1` |
| `make ci-eco` | applies the patches and runs `signoff` lock, design and bench on them into `build/flow/signoff_ci_eco` |

The own checks of the ECO read the files below. Each can be set on the command line, for example to try the checks on release 1.1's files.

| Variable | Default | Read by |
|---|---|---|
| `ECO_ODB` | `build/eco1/final/eco1.odb` | clock report, floorplan, accumulator loops, power sources |
| `ECO_NETLIST` | `build/eco1/final/eco1.v` | scan shift, reset gates |
| `ECO_SPEF` | `build/eco1/final/eco1.spef` | accumulator loops (the SS parasitics) |
| `ECO_VIEWS` | `build/eco1/views` | view checks |
| `ECO_SIGNOFF_OUT` | `build/signoff/eco1` | view checks (its timing), workload figures |

If the ECO's parasitics are written for each corner, set `ECO_SPEF` to the SS file.

| ECO check | What differs from the frozen one |
|---|---|
| `eco-clock-report` | reads `ECO_ODB` and writes `build/eco1/clock_report` |
| `eco-check-floorplan` | reads `ECO_ODB` as the placed database. Utilization and the scan swap are still judged on release 1.1's grid stage (`build/flow/pdn/pdn.odb`), because the ECO does not redo the start of placement and its database holds fill and tap cells. Full scan of the ECO's own flops is judged by `eco-scan-shift`. |
| `eco-four-state` | simulates the RTL that `eco/design.json` names |
| `eco-sram-clock` | builds the bench and runs of `eco/design.json` on the patched RTL |
| `eco-scan-shift`, `eco-gate-reset` | shift through all 16 chains of `ECO_NETLIST`, and reset every gated register there |
| `eco-check-views` | reads `ECO_VIEWS` against the timing of `ECO_SIGNOFF_OUT`, with the ports taken from the patched top RTL (`VIEWS_RTL`) |
| `eco-workload-figures` | reads `ECO_SIGNOFF_OUT` and compares the RTL, testbench and design file that the run read with this commit's `rtl/`, `tb/` and `model/` after its `eco/*.patch` and with its `eco/design.json` |
| `eco-accumulator-paths` | reads `ECO_ODB` with `ECO_SPEF` and writes `build/eco1/accumulator_paths` |

The bad inputs of the ECO's checks are `make eco-sram-clock-bad-inputs`, `eco-scan-shift-bad-inputs`, `eco-check-views-bad-inputs` and `eco-check-bad-inputs`. Each runs the frozen target's broken copies on the ECO's RTL, netlist, views or database.

Run 22 gives the ECO's figures, which equal run 19's ([runs/release-1.2.rst](../runs/release-1.2.rst), [runs/r19-eco1-chains.rst](../runs/r19-eco1-chains.rst)): 262 cells added, 24 removed and none moved (fill not counted), 610 nets rerouted, setup +3.5 ps at SS and hold +5.0 ps at FF in both modes, 35.97 mW (est.), against release 1.1's +4.4 ps, +5.0 ps and 35.93 mW (est.). The patched bench reads its vectors from `build/eco1/source/tb/vectors`, which `make eco-source` writes from the patched generator.
