# Scan flops

source flow/setup.tcl
read_db $build_dir/floorplan/floorplan.odb
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]

# Swap every flop for its scan twin
# The twin has two more pins, which odb will not swap in place, so each flop is rebuilt under its own name on the same nets.
# SDFH has only QN, like the flops that synthesis maps to, so the logic keeps its polarity.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: swapped $swapped flops"

save_stage scan scan.odb
