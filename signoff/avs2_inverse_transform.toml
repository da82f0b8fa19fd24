include = "signoff/avs2_inverse_transform.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/netlist.v"
odb = "build/flow/final/final.odb"
gds = "build/flow/final/final.gds"

# Power on the workload
# The chip's power budget asks release 2.0 for a tenth less than release 1.2's 35.97 mW at SS on the same workload.
[[goal]]
figure = "power_mw"
max = 32.3

# Hand-off views, copied from the build by make copy-views
[[rebuilt]]
committed = "views/avs2_inverse_transform.lef"
built = "build/flow/views/avs2_inverse_transform.lef"

[[rebuilt]]
committed = "views/avs2_inverse_transform_SS.lib"
built = "build/flow/views/avs2_inverse_transform_SS.lib"

[[rebuilt]]
committed = "views/avs2_inverse_transform_FF.lib"
built = "build/flow/views/avs2_inverse_transform_FF.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop to a scan flop after the floorplan and stitches the chains after global placement"

[[coverage.exclude]]
module = "wavelet_synthesis"
text = ["default: emit_ready = 1'b0;"]
reason = "step is reset to STEP_IDLE and every assignment loads one of its six named codes, so codes 6 and 7 never occur once reset has acted"

# Power sources, written by flow/bumps.tcl from the power grid: do not edit by hand
[power]
workload = "+test=workload +vectors=tb/vectors"
sources.VDD = [
  ["M9", 22.356, 17.000],
  ["M9", 22.356, 21.000],
  ["M9", 22.356, 25.000],
  ["M9", 22.356, 29.000],
  ["M9", 22.356, 33.000],
  ["M9", 22.356, 67.000],
  ["M9", 22.356, 71.000],
  ["M9", 22.356, 75.000],
  ["M9", 22.356, 79.000],
  ["M9", 22.356, 83.000],
  ["M9", 76.356, 17.000],
  ["M9", 76.356, 21.000],
  ["M9", 76.356, 25.000],
  ["M9", 76.356, 29.000],
  ["M9", 76.356, 33.000],
  ["M9", 76.356, 67.000],
  ["M9", 76.356, 71.000],
  ["M9", 76.356, 75.000],
  ["M9", 76.356, 79.000],
  ["M9", 76.356, 83.000],
  ["M9", 130.356, 17.000],
  ["M9", 130.356, 21.000],
  ["M9", 130.356, 25.000],
  ["M9", 130.356, 29.000],
  ["M9", 130.356, 33.000],
  ["M9", 119.556, 17.000],
  ["M9", 119.556, 21.000],
  ["M9", 119.556, 25.000],
  ["M9", 119.556, 29.000],
  ["M9", 119.556, 33.000],
  ["M9", 130.356, 67.000],
  ["M9", 130.356, 71.000],
  ["M9", 130.356, 75.000],
  ["M9", 130.356, 79.000],
  ["M9", 130.356, 83.000],
  ["M9", 119.556, 67.000],
  ["M9", 119.556, 71.000],
  ["M9", 119.556, 75.000],
  ["M9", 119.556, 79.000],
  ["M9", 119.556, 83.000],
  ["M9", 173.556, 17.000],
  ["M9", 173.556, 21.000],
  ["M9", 173.556, 25.000],
  ["M9", 173.556, 29.000],
  ["M9", 173.556, 33.000],
  ["M9", 173.556, 67.000],
  ["M9", 173.556, 71.000],
  ["M9", 173.556, 75.000],
  ["M9", 173.556, 79.000],
  ["M9", 173.556, 83.000],
]
sources.VSS = [
  ["M9", 49.356, 42.000],
  ["M9", 49.356, 46.000],
  ["M9", 49.356, 50.000],
  ["M9", 49.356, 54.000],
  ["M9", 49.356, 58.000],
  ["M9", 49.356, 92.000],
  ["M9", 49.356, 96.000],
  ["M9", 49.356, 100.000],
  ["M9", 49.356, 104.000],
  ["M9", 49.356, 108.000],
  ["M9", 103.356, 42.000],
  ["M9", 103.356, 46.000],
  ["M9", 103.356, 50.000],
  ["M9", 103.356, 54.000],
  ["M9", 103.356, 58.000],
  ["M9", 92.556, 42.000],
  ["M9", 92.556, 46.000],
  ["M9", 92.556, 50.000],
  ["M9", 92.556, 54.000],
  ["M9", 92.556, 58.000],
  ["M9", 103.356, 92.000],
  ["M9", 103.356, 96.000],
  ["M9", 103.356, 100.000],
  ["M9", 103.356, 104.000],
  ["M9", 103.356, 108.000],
  ["M9", 92.556, 92.000],
  ["M9", 92.556, 96.000],
  ["M9", 92.556, 100.000],
  ["M9", 92.556, 104.000],
  ["M9", 92.556, 108.000],
  ["M9", 157.356, 42.000],
  ["M9", 157.356, 46.000],
  ["M9", 157.356, 50.000],
  ["M9", 157.356, 54.000],
  ["M9", 157.356, 58.000],
  ["M9", 146.556, 42.000],
  ["M9", 146.556, 46.000],
  ["M9", 146.556, 50.000],
  ["M9", 146.556, 54.000],
  ["M9", 146.556, 58.000],
  ["M9", 157.356, 92.000],
  ["M9", 157.356, 96.000],
  ["M9", 157.356, 100.000],
  ["M9", 157.356, 104.000],
  ["M9", 157.356, 108.000],
  ["M9", 146.556, 92.000],
  ["M9", 146.556, 96.000],
  ["M9", 146.556, 100.000],
  ["M9", 146.556, 104.000],
  ["M9", 146.556, 108.000],
]
# End of the power sources
