# AVS2 inverse transform partition

`avs2_inverse_transform` turns dequantized AVS2 coefficients into residual samples for the intra reconstruction loop of a 4K set-top decoder. It takes four 16-bit coefficients a cycle on a valid/ready port from the dequantizer and returns four 11-bit residuals a cycle to the reconstruction, bit-exact to the inverse transform of GB/T 33475.2 for every block shape from 4x4 to 64x64, with the secondary transform, the logical (wavelet) transform and error recovery without reset. It is one flat block on ASAP7 at 1.06 GHz (943 ps), with four `fakeregfile_128x64` SRAMs for the transpose.

Release 2.0 folds ECO 1 into the RTL and adds 364 fine clock gates, to bring the workload's power at SS from release 1.2's 35.97 mW to at most 32.3 mW at the same clock, outline and limits. It is not signed off. Its first layout, run 23 (RTL of commit f64ae75, flow of commit 81aa3b0), takes 27.71 mW and passes 26 of sign-off's checks, but gives `SIGNOFF FAIL` on four: one setup endpoint 0.43 ps short at SS, 33 clock pins above the 60 ps slew limit at TT, one V1 spacing fault and the record of release 1.1's figures. The project's clock report fails on the fine gates' spread and transitions. Each stands in `signoff/pending` with its figure ([runs/r23-fine-gates.rst](runs/r23-fine-gates.rst)). Until release 2.0 is signed off, the delivered design is release 1.2 (tag `v1.2`).

![Placed block](doc/placed.png)

The picture shows run 23's final database from west (coefficient port) to east (residual port), with fill and logic cells grey, the four SRAMs black and each unit's registers in a colour of its own (intake teal, line buffer green, first pass red, secondary transform pink, 4x4 path brown, second pass purple, wavelet dark pink, output yellow). `make picture` drew it.

## Targets and results

Release 2.0's figures are run 23's, from its sign-off run at commit 16f8e7c on run 23's build (not from an empty build folder), against release 1.2's from run 22 (`make signoff RELEASE=1 SIGNOFF_SEQUENTIAL=1` at commit dc7b497).

| Item | Target | Run 23 (release 2.0, not signed off) | Release 1.2 (run 22) | Source |
|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL`: slack, clocks, drc, record | `SIGNOFF PASS` with `--release` | `signoff` |
| Function | bit-exact, with recovery | 12 of 12 bench runs on the RTL and on both netlists | the same | `signoff` bench, gatesim |
| Rates and 4x4 latency | at least 1 and 4 samples a cycle, at most 18 cycles | 1.28, 4.00, 14 | 1.28, 4.00, 14 | workload run |
| Power at SS, workload | at most 32.3 mW | 27.71 mW | 35.97 mW | `signoff` power, goals |
| Setup at SS, OCV, extracted | slack at least 0 | -0.4 ps in `func` (one endpoint), +5,499.5 ps in `shift` | +3.5 ps, +5,485.5 ps | `signoff` slack |
| Hold at FF and SS | slack at least 0 | +5.3 ps at FF, +16.5 ps at SS | +5.0 ps, +14.4 ps | `signoff` slack |
| Clock slew | at most 60 ps | 70.5 ps at TT on 33 pins | 47.8 ps | `signoff` clocks |
| DRC, LVS, routing | clean | one V1.S.2 fault; LVS and routing clean | clean | `signoff` drc, lvs, routing |
| Static IR per rail | at most 3% | 1.49% | 1.70% | `signoff` ir |
| Cells | at most 100,000 | 74,030 placed, 11,638 flops, 376 clock gates | 75,089, 11,689, 12 | `signoff` placement |
| Coverage, mutants | 90%; 85% of 30 and 70% of 20 | pass; 27 of 30, 18 of 20 | pass; 26 of 30, 17 of 20 | `signoff` coverage, mutants |

## Releases

Release 1.0 (tag `v1.0`, commit 997532a) was the first signed-off layout, with the project's clock report still failing on two SRAM clock pins. Release 1.1 (`v1.1`, e5f3ec1) closed that clock report, and release 1.2 (`v1.2`, dc7b497) added ECO 1, error recovery without reset, as a script on release 1.1's final database. Each is rebuilt by `make signoff` in a clean clone of its tag (for release 1.2, `make signoff RELEASE=1 SIGNOFF_SEQUENTIAL=1`). [doc/releases.md](doc/releases.md) keeps their figures and open items.

## Build and test

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it counts as signed off. It also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest and NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make gds` | every stage from synthesis to the final database and GDS, into `build/flow/` |
| `make signoff` | every stage, the hand-off views, a whole `signoff` run into `build/signoff/full` and the project's own checks, with one closing line |
| `make ci` | the model's self-test, `signoff` lock, design, bench, coverage and mutants, the own RTL checks and the flow through global placement |
| `bash .ci/run` | the test command: installs what the steps need and runs each step of `make ci`, failing if any fails |

[doc/build.md](doc/build.md) lists every target, the hand-off views and the tools, and the specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst).

`.ci/run` passed all 8 of its steps, the clock gate test among them, in a fresh clone of commit f8bcb90 with an empty home folder. The long runs of `make signoff` are outside CI, and run 23 is the latest.
