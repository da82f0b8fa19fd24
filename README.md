# AVS2 inverse transform partition

`avs2_inverse_transform` turns dequantized AVS2 coefficients into residual samples for the intra reconstruction loop of a 4K set-top decoder. It takes four 16-bit coefficients a cycle on a valid/ready port from the dequantizer and returns four 11-bit residuals a cycle to the reconstruction, bit-exact to the inverse transform of GB/T 33475.2 for every block shape from 4x4 to 64x64, with the secondary transform, the logical (wavelet) transform and error recovery without reset. It is one flat block on ASAP7 at 1.06 GHz (943 ps), with four `fakeregfile_128x64` SRAMs for the transpose.

Release 2.0 (tag `v2.0`, commit b1a25b1) folds ECO 1 into the RTL and adds fine clock gates, 364 in the RTL and 502 in the layout after the flow slices each register group by location, to bring the workload's power at SS from release 1.2's 35.97 mW to at most 32.3 mW at the same clock, outline and limits. Its layout, run 27, takes 28.40 mW, and `signoff run --release` on it gives `SIGNOFF PASS`. It is not signed off by the project's own bar: the project's clock report fails on 31 items of 21 fine gates whose flops arrive up to 8.9 ps outside the window of the flops on leaf buffers, the one row of `signoff/pending`. Its build was not made from one empty build folder: its stages up to global route are those of run 26, an empty-folder run at commits whose inputs to those stages are equal by content ([runs/release-2.0.rst](runs/release-2.0.rst)).

![Placed block](doc/placed.png)

The picture shows run 27's final database from west (coefficient port) to east (residual port), with fill and logic cells grey, the four SRAMs black and each unit's registers in a colour of its own (intake teal, line buffer green, first pass red, secondary transform pink, 4x4 path brown, second pass purple, wavelet dark pink, output yellow). `make picture` drew it.

## Targets and results

Release 2.0's figures are run 27's, from its `signoff run --release` at commit b1a25b1 ([runs/r24-location-slices.rst](runs/r24-location-slices.rst)), against release 1.2's from run 22 (`make signoff RELEASE=1 SIGNOFF_SEQUENTIAL=1` at commit dc7b497).

| Item | Target | Release 2.0 (run 27) | Release 1.2 (run 22) | Source |
|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` and every own check | `SIGNOFF PASS` with `--release`; the clock report fails | `SIGNOFF PASS` with `--release` | `signoff`, `make signoff` |
| Function | bit-exact, with recovery | 12 of 12 bench runs on the RTL and on both netlists | the same | `signoff` bench, gatesim |
| Rates and 4x4 latency | at least 1 and 4 samples a cycle, at most 18 cycles | 1.28, 4.00, 14 | 1.28, 4.00, 14 | workload run |
| Power at SS, workload | at most 32.3 mW | 28.40 mW | 35.97 mW | `signoff` power, goals |
| Setup at SS, OCV, extracted | slack at least 0 | +6.5 ps in `func`, +5,502.6 ps in `shift` | +3.5 ps, +5,485.5 ps | `signoff` slack |
| Hold at FF and SS | slack at least 0 | +5.0 ps at FF, +12.9 ps at SS | +5.0 ps, +14.4 ps | `signoff` slack |
| Clock slew, port registers | at most 60 ps, within 47.2 ps | 41.0 ps, 27.6 ps | 47.8 ps, 25.0 ps | `signoff` clocks |
| Fine gates' flops within the leaf flops' window | every gate | 31 items of 21 gates outside, by up to 8.9 ps | no fine gates | `make clock-report` |
| DRC, LVS, routing | clean | clean | clean | `signoff` drc, lvs, routing |
| Static IR per rail | at most 3% | 1.51% | 1.70% | `signoff` ir |
| Cells | at most 100,000 | 73,109 placed, 11,638 flops, 514 clock gates | 75,089, 11,689, 12 | `signoff` placement |
| Coverage, mutants | 90%; 85% of 30 and 70% of 20 | pass; 27 of 30, 18 of 20 | pass; 26 of 30, 17 of 20 | `signoff` coverage, mutants |

## Releases

Release 1.0 (tag `v1.0`, commit 997532a) was the first signed-off layout, with the project's clock report still failing on two SRAM clock pins. Release 1.1 (`v1.1`, e5f3ec1) closed that clock report, and release 1.2 (`v1.2`, dc7b497) added ECO 1, error recovery without reset, as a script on release 1.1's final database. Each is rebuilt by `make signoff` in a clean clone of its tag (for release 1.2, `make signoff RELEASE=1 SIGNOFF_SEQUENTIAL=1`). [doc/releases.md](doc/releases.md) keeps their figures and open items. Until a run from an empty build folder confirms release 2.0 and its clock report passes, release 1.2 is the last release that both `signoff` and the project's own checks passed.

## Build and test

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it counts as signed off. It also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest and NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make gds` | every stage from synthesis to the final database and GDS, into `build/flow/` |
| `make signoff` | every stage, the hand-off views, a whole `signoff` run into `build/signoff/full` and the project's own checks, with one closing line |
| `make ci` | the model's self-test, `signoff` lock, design, bench, coverage and mutants, the own RTL checks and the flow through global placement |
| `bash .ci/run` | the test command: installs what the steps need and runs each step of `make ci`, failing if any fails |

[doc/build.md](doc/build.md) lists every target, the hand-off views and the tools, and the specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst).

`.ci/run` passed all 8 of its steps, the clock gate test among them, in a fresh clone of commit 627bbfa with an empty home folder. The long runs of `make signoff` are outside CI, and run 27 is the latest.
