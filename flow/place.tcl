# Detailed placement

source flow/setup.tcl
open_stage $build_dir/place/global.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Legalize
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage place placed.odb
report_stage place/report
