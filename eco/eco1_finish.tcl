# ECO 1 netlist and DEF

source flow/setup.tcl
set odb $::env(ECO_FINAL)
puts "eco: reading $odb"
read_db $odb

# Write the DEF and the netlist with its scan chains
# The netlist leaves out cells that have no logic, as the finish stage does.
set base [file rootname $odb]
write_def $base.def
puts "eco: wrote $base.def"
write_verilog -remove_cells {FILLER* TAPCELL*} $base.v
puts "eco: wrote $base.v"
