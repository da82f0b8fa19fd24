include = "signoff/avs2_inverse_transform.limits.toml"
design = "eco/design.json"

# ECO 1 on release 1.1: the patched RTL's synthesis, and the database, netlist and GDS that eco/eco1.tcl and its steps write
[files]
synth = "build/eco1/synth/netlist.v"
odb = "build/eco1/final/eco1.odb"
gds = "build/eco1/final/eco1.gds"

# ECO 1 changes release 1.1's final layout in the intake alone
[frozen]
start = "build/flow/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_intake.port_armed$_SDFF_PP0_", "u_intake.skid_recovery[0]$_SDFFE_PP0P_", "u_intake.skid_recovery[1]$_SDFFE_PP0P_"]
reason = "ECO 1 adds three intake registers, whose clock pins join the clock tree's intake leaves as new sinks"

# Bounds on ECO 1's size against release 1.1
# The frozen check counts no filler. Cells added are bounded by the patched synthesis's cones (261 gates and 3 flops),
# and the cells removed and nets rerouted lie a little above the figures on eco1.odb (24 and 592).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 264

[[goal]]
figure = "cells_removed"
max = 28

[[goal]]
figure = "nets_rerouted"
max = 620

# Hand-off views of the ECO, copied from the build by make eco-copy-views
[[rebuilt]]
committed = "views/eco1/avs2_inverse_transform.lef"
built = "build/eco1/views/avs2_inverse_transform.lef"

[[rebuilt]]
committed = "views/eco1/avs2_inverse_transform_SS.lib"
built = "build/eco1/views/avs2_inverse_transform_SS.lib"

[[rebuilt]]
committed = "views/eco1/avs2_inverse_transform_FF.lib"
built = "build/eco1/views/avs2_inverse_transform_FF.lib"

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
reason = "the flow swaps every flop to a scan flop after the floorplan and stitches the chains after global placement, and the ECO adds its new registers as scan flops in a chain"

[[coverage.exclude]]
module = "wavelet_synthesis"
text = ["default: emit_ready = 1'b0;"]
reason = "step is reset to STEP_IDLE and every assignment loads one of its six named codes, so codes 6 and 7 never occur once reset has acted"

# Power sources, written by flow/bumps.tcl from the power grid: do not edit by hand
[power]
workload = "test=workload"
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
