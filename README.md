# AVS2 inverse transform partition

`avs2_inverse_transform` turns dequantized AVS2 coefficients into residual samples for the intra reconstruction loop of a 4K set-top decoder. It takes four 16-bit coefficients a cycle on a valid/ready port from the dequantizer and returns four 11-bit residuals a cycle to the reconstruction, bit-exact to the inverse transform of GB/T 33475.2 for every block shape from 4x4 to 64x64, with the secondary transform, the logical (wavelet) transform and error recovery without reset. It is one flat block on ASAP7 at 1.06 GHz (943 ps), with four `fakeregfile_128x64` SRAMs for the transpose.

Release 2.0 is in work and is not yet built or signed off. It folds ECO 1 into the RTL and adds fine clock gating, to bring the workload's power at SS from release 1.2's 35.97 mW to at most 32.3 mW at the same clock, outline and limits. Until it is signed off, the delivered design is release 1.2 (tag `v1.2`).

![Placed block](doc/placed_eco1.png)

The picture shows release 1.2's final database (run 21) from west (coefficient port) to east (residual port), with fill cells grey, the four SRAMs black and each unit's registers in a colour of its own.

## Targets and results

The figures are release 1.2's, from run 22 (`make signoff RELEASE=1 SIGNOFF_SEQUENTIAL=1` at commit dc7b497), until release 2.0 has its own.

| Item | Target | Release 1.2 (run 22, dc7b497) | Source |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` with `--release` | `signoff` |
| Function | bit-exact, with recovery | 12 of 12 bench runs on the RTL and on both netlists | `signoff` bench, gatesim |
| Rates and 4x4 latency | at least 1 and 4 samples a cycle, at most 18 cycles | 1.28, 4.00, 14 | workload run |
| Setup at SS, OCV, extracted | slack at least 0 | +3.5 ps in `func`, +5,485.5 ps in `shift` | `signoff` slack |
| Hold at FF and SS | slack at least 0 | +5.0 ps at FF, +14.4 ps at SS | `signoff` slack |
| Power at SS, workload | at most 32.3 mW (release 2.0) | 35.97 mW | `signoff` power |
| Static IR per rail | at most 3% | 1.70% | `signoff` ir |
| Cells | at most 100,000 | 75,089 cells, 11,689 flops | `signoff` placement |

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
