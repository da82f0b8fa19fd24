# Extract a routed database and report its timing

source flow/setup.tcl
source flow/extracted.tcl
set ::clock_tree_built 1
set odb $::env(EXTRACT_ODB)
set spef $::env(EXTRACT_SPEF)
set mode $::env(EXTRACT_MODE)
open_routed $odb

# Extract in the functional session, and read the same wires in the shift session
if {$mode eq "func"} {
  extract_wires $spef
}
read_extracted $spef $mode

# Count the drivers left without extracted parasitics
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no count of unannotated drivers"
}
puts "eco: $unannotated drivers without extracted parasitics"

if {$mode eq "func"} {
  report_extracted [file tail $odb]
} else {
  report_shift [file tail $odb]
}
