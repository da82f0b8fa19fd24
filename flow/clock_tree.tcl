# Clock tree cells, leaf cells and the leaf window
# Shared by the tree stage, which builds and balances the tree on estimated wires, and the post-route stage, which
# corrects the leaf level on extracted wires.

# Transition bound at the tree's loads at SS, in ps
set tree_slew_bound 45.0

# Tell tree cells from sinks
# Tree buffers, and fine gates by their clock pin, are cells of the tree. A fine gate stands at a leaf of its unit's tree.
proc tree_buffer {inst} {
  return [regexp {^(clkbuf|delaybuf)} [$inst getName]]
}
proc tree_cell {iterm} {
  set inst [$iterm getInst]
  return [expr {[tree_buffer $inst] || ([fine_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")}]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Worst transition at a net's loads, in ps
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max])}]
    }
  }
  return $worst
}

# Flop clock pins, without clock gates and SRAMs
proc flop_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master] && ![string match fakeregfile* $master]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Input pin of a leaf cell
proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[tree_buffer $inst] || [[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  return NULL
}

# Arrival extremes of each fine gate's flops and of the leaf buffers' flops, late and early: {late_min late_max early_min early_max}
proc window_extents {} {
  set owner {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![fine_gate $inst]} continue
    foreach iterm [[output_net $inst] getITerms] {
      if {[$iterm isInputSignal]} {
        dict set owner [string map {\\ ""} [[$iterm getInst] getName]] $inst
      }
    }
  }
  set extents {}
  foreach pin [flop_clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set name [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
    if {[dict exists $owner $name]} {
      set keys [list [dict get $owner $name]]
    } else {
      set keys [list leaf "net [get_full_name [get_nets -of_objects $pin]]"]
    }
    foreach key $keys {
      if {[dict exists $extents $key]} {
        lassign [dict get $extents $key] late_min late_max early_min early_max
        dict set extents $key [list [expr {min($late_min, $late)}] [expr {max($late_max, $late)}] \
          [expr {min($early_min, $early)}] [expr {max($early_max, $early)}]]
      } else {
        dict set extents $key [list $late $late $early $early]
      }
    }
  }
  return $extents
}

# How far a gate's flops lie outside the window, in ps, and on which side: {distance slower}
proc window_miss {extent window} {
  global window_margin
  lassign $extent late_min late_max early_min early_max
  lassign $window window_late_min window_late_max window_early_min window_early_max
  set early_by [expr {max($window_late_min + $window_margin - $late_min, $window_early_min + $window_margin - $early_min)}]
  set late_by [expr {max($late_max - $window_late_max + $window_margin, $early_max - $window_early_max + $window_margin)}]
  return [list [expr {max(0.0, $early_by, $late_by)}] [expr {$early_by > $late_by}]]
}

# Judge a set of changes to fine gates against the leaf window, keep those that brought their gate nearer and undo the rest
# Each change is {undo parents}: the script that undoes it and the nets whose loads it changed. The update script
# brings the timing up to date after the changes. A change stays only where its gate's distance outside the window
# shrinks and the transitions at the gate's input and at its flops stay within the tree's bound. A leaf buffer pushed
# out of the window, or a fine gate pushed further out, undoes every change that loaded or unloaded the net that
# drives it. Gives a summary line.
proc judge_window {changes extents_before update} {
  uplevel #0 $update
  set extents [window_extents]
  set window [dict get $extents leaf]
  set window_before [dict get $extents_before leaf]

  # A leaf buffer pushed out of the window, or a fine gate pushed further out, undoes every change that loaded or
  # unloaded the net that drives it
  lassign $window_before late_min late_max early_min early_max
  set pushed {}
  dict for {key extent} $extents {
    if {$key eq "leaf"} continue
    if {![string match "net *" $key]} {
      if {![dict exists $extents_before $key]} continue
      set miss_before [lindex [window_miss [dict get $extents_before $key] $window_before] 0]
      if {[lindex [window_miss $extent $window_before] 0] > $miss_before + 0.5 && ![dict exists $changes $key]} {
        set input [input_pin $key]
        if {$input ne "NULL"} {
          dict set pushed [[$input getNet] getName] 1
        }
      }
      continue
    }
    lassign $extent net_late_min net_late_max net_early_min net_early_max
    if {$net_late_min < $late_min - 0.5 || $net_late_max > $late_max + 0.5 || $net_early_min < $early_min - 0.5 || $net_early_max > $early_max + 0.5} {
      set net [[ord::get_db_block] findNet [string range $key 4 end]]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set input [input_pin [$driver getInst]]
      if {$input ne "NULL"} {
        dict set pushed [[$input getNet] getName] 1
      }
    }
  }
  set kept 0
  set undone 0
  dict for {gate change} $changes {
    lassign $change undo parents
    set miss_before [lindex [window_miss [dict get $extents_before $gate] $window_before] 0]
    set clear 1
    foreach parent $parents {
      if {[dict exists $pushed $parent]} {
        set clear 0
      }
    }
    if {$clear && [lindex [window_miss [dict get $extents $gate] $window_before] 0] < $miss_before \
      && [load_slew [output_net $gate]] <= $::tree_slew_bound && [load_slew [[input_pin $gate] getNet]] <= $::tree_slew_bound} {
      incr kept
    } else {
      eval $undo
      incr undone
    }
  }
  if {$undone} {
    uplevel #0 $update
  }
  set extents [window_extents]
  set window [dict get $extents leaf]
  set misses [lmap {gate extent} $extents {expr {$gate ne "leaf" && ![string match "net *" $gate] && [lindex [window_miss $extent $window] 0] > 0 ? $gate : [continue]}}]
  return [format "%d tried, %d kept; %d fine gates outside the leaf window SS %.1f to %.1f, FF %.1f to %.1f ps" \
    [dict size $changes] $kept [llength $misses] {*}$window]
}
