# Layout picture data

source flow/setup.tcl
set odb $::env(PICTURE_ODB)
set out $::env(PICTURE_BOXES)
read_db $odb
set block [ord::get_db_block]

# Write the die, the macros and every placed cell
# Flat synthesis keeps the unit only in register names, so logic cells are written as other.
set file [open $out w]
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set unit sram
  } elseif {[regexp {^(u_[a-z0-9_]+?)[./]} $name -> unit] && ![string match u_gate* $unit] && $unit ne "u_reset"} {
  } else {
    set unit other
  }
  puts $file "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
puts "picture: wrote $out"
