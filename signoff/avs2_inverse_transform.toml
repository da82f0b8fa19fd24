include = "signoff/avs2_inverse_transform.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/netlist.v"
odb = "build/flow/final/final.odb"
gds = "build/flow/final/final.gds"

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
workload = "test=workload"
sources.VDD = [
  ["M9", 31.860, 17.000],
  ["M9", 31.860, 21.000],
  ["M9", 31.860, 25.000],
  ["M9", 31.860, 29.000],
  ["M9", 31.860, 33.000],
  ["M9", 21.060, 17.000],
  ["M9", 21.060, 21.000],
  ["M9", 21.060, 25.000],
  ["M9", 21.060, 29.000],
  ["M9", 21.060, 33.000],
  ["M9", 31.860, 67.000],
  ["M9", 31.860, 71.000],
  ["M9", 31.860, 75.000],
  ["M9", 31.860, 79.000],
  ["M9", 31.860, 83.000],
  ["M9", 21.060, 67.000],
  ["M9", 21.060, 71.000],
  ["M9", 21.060, 75.000],
  ["M9", 21.060, 79.000],
  ["M9", 21.060, 83.000],
  ["M9", 75.060, 17.000],
  ["M9", 75.060, 21.000],
  ["M9", 75.060, 25.000],
  ["M9", 75.060, 29.000],
  ["M9", 75.060, 33.000],
  ["M9", 75.060, 67.000],
  ["M9", 75.060, 71.000],
  ["M9", 75.060, 75.000],
  ["M9", 75.060, 79.000],
  ["M9", 75.060, 83.000],
  ["M9", 129.060, 17.000],
  ["M9", 129.060, 21.000],
  ["M9", 129.060, 25.000],
  ["M9", 129.060, 29.000],
  ["M9", 129.060, 33.000],
  ["M9", 118.260, 17.000],
  ["M9", 118.260, 21.000],
  ["M9", 118.260, 25.000],
  ["M9", 118.260, 29.000],
  ["M9", 118.260, 33.000],
  ["M9", 129.060, 67.000],
  ["M9", 129.060, 71.000],
  ["M9", 129.060, 75.000],
  ["M9", 129.060, 79.000],
  ["M9", 129.060, 83.000],
  ["M9", 118.260, 67.000],
  ["M9", 118.260, 71.000],
  ["M9", 118.260, 75.000],
  ["M9", 118.260, 79.000],
  ["M9", 118.260, 83.000],
  ["M9", 172.260, 17.000],
  ["M9", 172.260, 21.000],
  ["M9", 172.260, 25.000],
  ["M9", 172.260, 29.000],
  ["M9", 172.260, 33.000],
  ["M9", 172.260, 67.000],
  ["M9", 172.260, 71.000],
  ["M9", 172.260, 75.000],
  ["M9", 172.260, 79.000],
  ["M9", 172.260, 83.000],
]
sources.VSS = [
  ["M9", 48.060, 42.000],
  ["M9", 48.060, 46.000],
  ["M9", 48.060, 50.000],
  ["M9", 48.060, 54.000],
  ["M9", 48.060, 58.000],
  ["M9", 48.060, 92.000],
  ["M9", 48.060, 96.000],
  ["M9", 48.060, 100.000],
  ["M9", 48.060, 104.000],
  ["M9", 48.060, 108.000],
  ["M9", 102.060, 42.000],
  ["M9", 102.060, 46.000],
  ["M9", 102.060, 50.000],
  ["M9", 102.060, 54.000],
  ["M9", 102.060, 58.000],
  ["M9", 102.060, 92.000],
  ["M9", 102.060, 96.000],
  ["M9", 102.060, 100.000],
  ["M9", 102.060, 104.000],
  ["M9", 102.060, 108.000],
  ["M9", 156.060, 42.000],
  ["M9", 156.060, 46.000],
  ["M9", 156.060, 50.000],
  ["M9", 156.060, 54.000],
  ["M9", 156.060, 58.000],
  ["M9", 145.260, 42.000],
  ["M9", 145.260, 46.000],
  ["M9", 145.260, 50.000],
  ["M9", 145.260, 54.000],
  ["M9", 145.260, 58.000],
  ["M9", 156.060, 92.000],
  ["M9", 156.060, 96.000],
  ["M9", 156.060, 100.000],
  ["M9", 156.060, 104.000],
  ["M9", 156.060, 108.000],
  ["M9", 145.260, 92.000],
  ["M9", 145.260, 96.000],
  ["M9", 145.260, 100.000],
  ["M9", 145.260, 104.000],
  ["M9", 145.260, 108.000],
]
# End of the power sources
