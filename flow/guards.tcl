# Keep the router's vias away from the fine gates' own V1 cuts
# The kit's technology LEF gives V1 an 18 nm spacing, and the sign-off deck wants 23 nm corner to corner between two
# V1 cuts with M2 end-caps (V1.S.2). ICGx8DC has V1 cuts inside its pins, and in runs 23 and 24 the router put a
# pin-access via 20.6 nm from the corner of a mirrored ICGx8DC's CLK cut, the one V1.S.2 fault of each run. Before
# routing, each V1 cut of a fine gate gets a V1 obstruction 5 nm larger all round, so that the router's 18 nm from
# the obstruction keeps its vias at least 23 nm from the cut. The obstructions are removed again before the
# database is saved, so they reach neither the GDS nor the hand-off views.
proc guard_fine_gate_cuts {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer V1]
  set grow 5
  set guards {}
  foreach inst [$block getInsts] {
    if {![fine_gate $inst]} continue
    lassign [$inst getOrigin] origin_x origin_y
    set orient [$inst getOrient]
    set boxes {}
    foreach mterm [[$inst getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    lappend boxes {*}[[$inst getMaster] getObstructions]
    foreach box $boxes {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "V1"} continue
      # The master's box in the instance's orientation: rows hold R0, MX, MY and R180
      set xs [list [$box xMin] [$box xMax]]
      set ys [list [$box yMin] [$box yMax]]
      switch $orient {
        R0 {}
        MX {set ys [lmap y $ys {expr {-$y}}]}
        MY {set xs [lmap x $xs {expr {-$x}}]}
        R180 {set xs [lmap x $xs {expr {-$x}}]; set ys [lmap y $ys {expr {-$y}}]}
        default {error "fine gate [$inst getName] has orientation $orient"}
      }
      set xs [lsort -integer [lmap x $xs {expr {$x + $origin_x}}]]
      set ys [lsort -integer [lmap y $ys {expr {$y + $origin_y}}]]
      lappend guards [odb::dbObstruction_create $block $layer [expr {[lindex $xs 0] - $grow}] [expr {[lindex $ys 0] - $grow}] \
        [expr {[lindex $xs 1] + $grow}] [expr {[lindex $ys 1] + $grow}]]
    }
  }
  puts "flow: [llength $guards] V1 guards on the fine gates' cuts"
  return $guards
}

proc release_fine_gate_cuts {guards} {
  foreach guard $guards {
    odb::dbObstruction_destroy $guard
  }
  puts "flow: [llength $guards] V1 guards removed"
}
