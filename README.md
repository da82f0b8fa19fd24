# AVS2 inverse transform partition

`avs2_inverse_transform` turns dequantized AVS2 coefficients into residual samples for the intra reconstruction loop of a 4K set-top decoder. It takes four 16-bit coefficients a cycle on a valid/ready port from the dequantizer and returns four 11-bit residuals a cycle to the reconstruction, bit-exact to the inverse transform of GB/T 33475.2 for every block shape from 4x4 to 64x64, with the secondary transform and the logical (wavelet) transform. It is one flat block on ASAP7 at 1.06 GHz (943 ps), with about 50,000 placed cells planned and four `fakeregfile_128x64` SRAMs for the transpose.

The specification is in [doc/plan.rst](doc/plan.rst) (units, rates, timing structure, clocks, floorplan and budgets) and [doc/interface.rst](doc/interface.rst) (ports, beat formats, ordering, reset and the arithmetic). The review findings and their tests are in [doc/design_review.rst](doc/design_review.rst), and each run that decided something is recorded in [runs/](runs/).

## Status

This is the trial netlist stage. The RTL is complete and bit-exact against the reference model in every testbench run that checks data, but it is not signed off, and the layout has not been routed.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it counts as signed off. It also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test

`bash .ci/run` installs the Python packages it needs and runs `make ci`: the model's self-test, `signoff run signoff/avs2_inverse_transform.toml --only lock,design,bench`, the flow through global placement with its own checks, `signoff run --early` on the placed database, and the floorplan check.
