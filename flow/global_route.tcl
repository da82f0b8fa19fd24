# Global route

source flow/setup.tcl
source flow/timing.tcl
set ::clock_tree_built 1
open_stage $build_dir/cts/repaired.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set out $build_dir/route
file mkdir $out

# Reserve routing resources by layer
# M2 carries the cell pins' escapes and the rails' vias, so it keeps the most in reserve.
# M5 to M7 lose tracks to the straps, which the router already counts as blockages.
# In run 5 these left M2 51% used, M3 31%, M4 23% and M5 to M7 under 4%, with no overflow.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

# Route
# Overflow stops the router with an error, which fails the stage.
pin_access
tee -file $out/congestion.txt [list global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
read_sdc constraints/func.sdc
report_corners route "after global route"

# Repair on the routed estimate
# Only the nets that repair touched are routed again. Extraction reads slews a little above this estimate,
# so slew and capacitance are repaired with 10% to spare.
global_route -start_incremental
unset_dont_use [get_lib_cells *_SL]
repair_design -slew_margin 10 -cap_margin 10
repair_both route
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
estimate_parasitics -global_routing
report_corners route "after repair"
check_slvt route

save_stage route global.odb
report_stage route/global_report
