# Fill and write the final views

source flow/setup.tcl
set ::clock_tree_built 1
open_stage $build_dir/eco/eco.odb
set out $build_dir/final
file mkdir $out

# Fill the rows
# The placer fills beside each cell with a filler of its own threshold voltage, so every flavour in use is given,
# RVT too since the repair after the tree moves logic with slack there.
# Decaps are left out, since cells added after routing can break spacing to the wires.
set fillers {}
foreach vt [list $main_vt $repair_vt $driver_vt] {
  foreach master {FILLERxp5 FILLER} {
    lappend fillers ${master}_ASAP7_75t_[dict get $vt_tag $vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the database, the DEF and the netlist with its scan chains
# The netlist leaves out cells that have no logic.
write_db $out/final.odb
puts "flow: wrote $out/final.odb"
write_def $out/final.def
puts "flow: wrote $out/final.def"
write_verilog -remove_cells {FILLER* TAPCELL*} $out/final.v
puts "flow: wrote $out/final.v"

# Extract the wires and report on them
# Extraction comes after writing, because it drops the router's patches from the database.
# The kit has one set of extraction rules, and each corner reads the SPEF, which otherwise annotates only the first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
puts "flow: wrote $out/final.spef"
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}
report_stage final/report
