# AVS2 inverse transform partition

`avs2_inverse_transform` turns dequantized AVS2 coefficients into residual samples for the intra reconstruction loop of a 4K set-top decoder. It takes four 16-bit coefficients a cycle on a valid/ready port from the dequantizer and returns four 11-bit residuals a cycle to the reconstruction, bit-exact to the inverse transform of GB/T 33475.2 for every block shape from 4x4 to 64x64, with the secondary transform, the logical (wavelet) transform and error recovery without reset. It is one flat block on ASAP7 at 1.06 GHz (943 ps), with four `fakeregfile_128x64` SRAMs for the transpose.

Release 2.2 (tag `v2.2`, commit bcfaa25) is release 2.1's RTL with one change to the flow: after routing, the post-route stage resizes clock tree cells on the extracted wires until every fine clock gate's flops arrive within the window of the flops on leaf buffers. Its layout is run 29, and `make signoff RELEASE=1` at commit bcfaa25 on that build gives `SIGNOFF PASS` with 30 checks, and every own check passes, the clock report among them, so `signoff/pending` is gone ([runs/release-2.2.rst](runs/release-2.2.rst)). The clock report passes by 0.2 ps at its early edge at SS, and the weaknesses that run 29's record lists stand ([runs/r29-leaf-window.rst](runs/r29-leaf-window.rst)).

![Placed block](doc/placed.png)

The picture shows run 29's final database from west (coefficient port) to east (residual port), with fill and logic cells grey, the four SRAMs black and each unit's registers in a colour of its own (intake teal, line buffer green, first pass red, secondary transform pink, 4x4 path brown, second pass purple, wavelet dark pink, output yellow). `make picture` drew it.

## Targets and results

Release 2.2's figures are run 29's, from its sign-off run at commit bcfaa25 ([runs/r29-leaf-window.rst](runs/r29-leaf-window.rst)), against release 2.1's from run 28 (`signoff run --release` at commit 9d29b9d). Figures marked (est.) rest on the SRAM's typical-only model, of which the four SRAMs' 11.65 mW of power is a part.

| Item | Target | Release 2.2 (run 29) | Release 2.1 (run 28) | Source |
|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` and every own check | `SIGNOFF PASS` with `--release`; every own check passes | `SIGNOFF PASS` with `--release`; the clock report fails | `signoff`, `make signoff` |
| Function | bit-exact, with recovery | 12 of 12 bench runs on the RTL and on both netlists | 12 of 12 | `signoff` bench, gatesim |
| Rates and 4x4 latency | at least 1 and 4 samples a cycle, at most 18 cycles | 1.28, 4.00, 14 in the workload, 15 after a stall | the same | workload run, stall case |
| Power at SS, workload | at most 32.3 mW | 28.51 mW (est.) | 28.49 mW (est.) | `signoff` power, goals |
| Setup at SS, OCV, extracted | slack at least 0 | +14.4 ps in `func`, +4,581.5 ps in `shift` | +15.5 ps, +4,580.7 ps | `signoff` slack |
| Hold at FF and SS | slack at least 0 | +3.5 ps at FF, +16.2 ps at SS | +5.2 ps, +19.0 ps | `signoff` slack |
| Clock slew, port registers | at most 60 ps, within 47.2 ps | 35.1 ps, 26.6 ps | 35.1 ps, 34.7 ps | `signoff` clocks |
| Clock skew | no limit, a figure | 48.0 ps | 56.5 ps | `signoff` clocks |
| Fine gates' flops within the leaf flops' window | every gate | every gate (509), 0.2 ps inside at the early edge at SS | 25 items of 17 gates outside, by up to 10.5 ps | `make clock-report` |
| DRC, LVS, routing | clean | clean | clean | `signoff` drc, lvs, routing |
| Static IR per rail | at most 3% | 1.51% (est.) | 1.51% (est.) | `signoff` ir |
| Cells | at most 100,000 | 73,130 placed, 11,645 flops, 521 clock gates | 73,129, 11,645, 521 | `signoff` placement |
| Coverage, mutants | 90%; 85% of 30 and 70% of 20 | pass; 27 of 30, 18 of 20 | pass; 27 of 30, 18 of 20 | `signoff` coverage, mutants |

## Releases

Release 1.0 (tag `v1.0`, commit 997532a) was the first signed-off layout, with the project's clock report still failing on two SRAM clock pins. Release 1.1 (`v1.1`, e5f3ec1) closed that clock report, and release 1.2 (`v1.2`, dc7b497) added ECO 1, error recovery without reset, as a script on release 1.1's final database. Each is rebuilt by `make signoff` in a clean clone of its tag (for release 1.2, `make signoff RELEASE=1 SIGNOFF_SEQUENTIAL=1`). [doc/releases.md](doc/releases.md) keeps their figures and open items. Release 2.0 (`v2.0`, b1a25b1) folded ECO 1 into the RTL and added fine clock gates for power ([runs/release-2.0.rst](runs/release-2.0.rst)), and release 2.1 (`v2.1`, 9d29b9d) repaired it, with the project's clock report still failing ([runs/release-2.1.rst](runs/release-2.1.rst)); release 2.2 closes that report as above. ECO 1's scripts and patches exist only in tags `v1.2` and earlier. Release 2.2 is the first release since 1.2 that both `signoff` and the project's own checks pass.

## Build and test

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it counts as signed off. It also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest and NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make gds` | every stage from synthesis to the final database and GDS, into `build/flow/` |
| `make signoff` | every stage, the hand-off views, a whole `signoff` run into `build/signoff/full` and the project's own checks, with one closing line |
| `make ci` | the model's self-test, `signoff` lock, design, bench, coverage and mutants, the own RTL checks and the flow through global placement |
| `bash .ci/run` | the test command: installs what the steps need and runs each step of `make ci`, failing if any fails |

[doc/build.md](doc/build.md) lists every target, the hand-off views and the tools, and the specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst).

`.ci/run` passed all 8 of its steps in fresh clones of commit ea5d31f, which holds run 29's RTL, constraints and flow, and of commit b791fa4, each with an empty home folder. The long runs of `make signoff` are outside CI, and run 29 is the latest.
