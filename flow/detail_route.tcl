# Detailed route

source flow/setup.tcl
source flow/guards.tcl
set ::clock_tree_built 1
open_stage $build_dir/route/global.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set out $build_dir/route

# Route on the guides of the global route
# The router takes its layers from set_routing_layers, which keeps M8 and M9 for the chip's supply mesh, and routes with
# the fine gates' V1 cuts guarded (flow/guards.tcl).
set guards [guard_fine_gate_cuts]
detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log -drc_report_iter_step 5 -verbose 1
release_fine_gate_cuts $guards

# Stop on what the router left
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
if {$violations > 0} {
  error "detailed routing left $violations violations, listed in $out/drc.rpt"
}
check_antennas -report_file $out/antennas.txt

save_stage route routed.odb
