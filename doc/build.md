# Build and test reference

The flow, the sign-off run and the project's own checks are all run by `make` from the root of a checkout. This page lists the targets, the hand-off views and the tools that they need.

## Hand-off views

`make views` writes every view of the block from the final database into `build/flow/views`, each corner's timing model in an OpenROAD session of its own. The [integration notes](integration.rst) describe each view, the pins, the power hook-up, the clock, reset, port budgets and scan, and the limits of the models.

| View | File | Kept |
|---|---|---|
| Layout | `avs2_inverse_transform.gds` | build only; the SRAM cells are empty |
| Abstract | `avs2_inverse_transform.lef` | also in `views/` |
| Timing models at SS and FF | `avs2_inverse_transform_SS.lib`, `avs2_inverse_transform_FF.lib` | also in `views/` |
| Netlist | `avs2_inverse_transform.v` | build only |
| Parasitics | `avs2_inverse_transform_SS.spef`, `avs2_inverse_transform_FF.spef` | build only |
| Constraints of both modes | `avs2_inverse_transform_func.sdc`, `avs2_inverse_transform_shift.sdc` | build only |

The LEF and the timing models in `views/` are generated files, written by `flow/views.tcl` from a final database and copied from the build by `make copy-views`. Sign-off's rebuilt check compares them with the ones that each `make signoff` builds. `make check-views` reads every view back and compares the models' port slack with sign-off's. The views of releases 1.0 to 1.2 are in their tags' `views/` (release 1.2's in `views/eco1/`).

## Documents

The specification is in [doc/plan.rst](plan.rst) (units, rates, timing structure, clocks, floorplan and budgets) and [doc/interface.rst](interface.rst) (ports, beat formats, ordering, reset and the arithmetic). The hand-off views, their limits and their checks are described in the integration notes, [doc/integration.rst](integration.rst). The review findings and their tests are in [doc/design_review.rst](design_review.rst), and each run that decided something is recorded in [runs/](../runs/).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it counts as signed off. It also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest and NumPy, SymbiYosys with Yices 2 and ABC (for `make mutant-proofs` only), and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Build and test

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, global placement with chain stitching, and placement, into `build/flow/` |
| `make gds` | the clock tree, repair, global and detailed routing, the post-route ECO stage, fill, the final database, DEF, netlist and GDS |
| `make signoff` | every stage to GDS, the power sources and the hand-off views, a whole `signoff` run into `build/signoff/full` on `SIGNOFF_CPUS` (default 0-14) with `SIGNOFF_THREADS` (default 14), and the project's own clock, floorplan, four-state, SRAM clock, scan shift, reset-gate and view checks, the workload figures and the accumulator loops, with one closing line that gives the sign-off exit and the own checks' exit. `RECORD=1` writes the run's figures into `runs/signoff.csv`, and `RELEASE=1` runs sign-off with `--release` |
| `make views` | the hand-off GDS, LEF abstract, timing models at SS and FF, netlist, SPEF for each corner and the constraints of both modes, from the final database into `build/flow/views` |
| `make check-views` | reads the LEF and both timing models back in OpenROAD, Yosys and OpenSTA, and compares the models' port slack with sign-off's |
| `make copy-views` | copies the built LEF and timing models to `views/`, where sign-off's rebuilt check compares them with the next build |
| `make accumulator-paths` | the 50 worst accumulator loops at SS on the final database with its SPEF, by lane, Vt mix and critical input |
| `make workload-figures` | the sustained rates and the intra 4x4 latency of the workload run on the RTL and both netlists, from `build/signoff/full` |
| `make report` | placed timing with `scan_enable` held at 0, and the 50 worst accumulator loops |
| `make unit-power` | power by group and by unit of the sign-off run in `SIGNOFF_OUT` (default `build/signoff/full`) with the final netlist, into `build/flow/unit_power.rst`; `make unit-power-bad-inputs` sees it fail on a truncated power table |
| `make unit-report` | where one unit's cells lie on the placed database, its nets by neighbour, and setup at SS into and out of its registers (`UNIT`, default `u_transform_4x4`) |
| `make port-paths` | setup at SS from `residual_ready` and into `coeff_ready` and `residual_valid`, and the reach of `scan_enable` at SS and its minimum delay at FF, on the final database and its SPEF (`PORT_ODB` and an empty `PORT_SPEF` time a placed database instead) |
| `make picture` | the layout picture above, from the final database (`PICTURE_ODB` names another) |
| `make bench-bad-inputs` | the workload run with `residual_ready` high in one cycle of eight, which must fail both rate targets and the 4x4 latency target |
| `make sram-clock` | every bench run on the RTL, with the `wclk` and `rclk` pins of each SRAM bank checked in every cycle: one rising edge at the `core_clk` edge when the pin's strobe or the bank's reset is asserted, none otherwise, and at least 128 write and 128 read edges per bank in each run |
| `make sram-clock-bad-inputs` | the SRAM clock test on five broken copies of the RTL in the build folder (a gate held open, a lost read, a write gate without its reset term, a read gate on the inverted clock, a bank never written), each of which must fail with its own violation |
| `make mutant-proofs` | SymbiYosys proofs that surviving mutants 90 and 109 change nothing, that mutant 16's gate is open wherever the original's is and that its ports equal the original's, with three covers, and seven bad inputs on each of which a proof must fail (about 23 minutes on one CPU) |
| `make ci` | the model's self-test, `signoff` lock, design, bench (whose workload run fails on a rate or latency below target), coverage and mutants, the four-state reset check, the SRAM clock test, the flow through global placement with its checks, the floorplan check, `signoff run --early` |
| `bash .ci/run` | installs the packages that the steps need, runs each step of `make ci` on its own (on past a failure), prints how many passed and failed, and exits with an error if any failed |

The bench's vectors in `tb/vectors` are written by `tb/gen_vectors.py` and, for the stall case, by `tb/gen_stall_vectors.py`, whose `--sweep FOLDER` option writes one test for each combination of earlier 4x4 blocks, stall length and direction. `make model-test` writes both sets again and compares them with the committed files.

Each stage is redone when the content of its inputs changes. `build/` may be a link to a folder outside the checkout.
