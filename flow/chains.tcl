# Buffer chains on failing setup paths
# repair_design buffers a long net with many loads as a chain, in which each buffer drives a cluster of loads and the
# next buffer. On a path to the far end every buffer of the chain adds its delay: run 15 routed a chain of nine BUFx6f
# over 50 um, which took 270 ps of a path that missed setup at SS by 48 ps.
# A chain of L buffers is folded into groups of about sqrt(L) buffers. The first buffer of each group is fed by the first
# of the group before, and each other buffer by the first of its own group, so the far end sees about 2 sqrt(L) buffers.
# Every buffer keeps its place and its own loads; only the nets at the inputs of the moved buffers change.

# Runs of four or more buffers, each driving the next, on the SS paths with less setup slack than the margin
# A buffer that was folded once is not taken again, so a later round cannot pile loads onto one head.
set ::folded_buffers [dict create]
proc buffer_chains {margin_ps} {
  set chains {}
  set taken $::folded_buffers
  set paths [find_timing_paths -path_delay max -scenes ss -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max [expr {$margin_ps * 1e-12}]]
  foreach path $paths {
    set run {}
    foreach point [concat [get_property $path points] {{}}] {
      set inst ""
      if {$point ne {}} {
        set pin [get_property $point pin]
        # A top-level port is not a buffer's pin, though OpenSTA gives the buffer that drives it as its cell
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {[regexp {^BUFx} [get_property $cell ref_name]] && ![dict exists $taken [get_full_name $cell]]} {
          set inst [get_full_name $cell]
        }
      }
      if {$inst ne "" && $inst eq [lindex $run end]} {
        continue
      }
      if {$inst ne ""} {
        lappend run $inst
        continue
      }
      if {[llength $run] >= 4} {
        lappend chains $run
        foreach name $run {
          dict set taken $name 1
          dict set ::folded_buffers $name 1
        }
      }
      set run {}
    }
  }
  return $chains
}

# Fold one chain, and return the nets whose loads changed
proc fold_chain {chain} {
  set block [ord::get_db_block]
  set length [llength $chain]
  set size [expr {int(ceil(sqrt($length)))}]
  set changed {}
  for {set index 1} {$index < $length} {incr index} {
    if {$index % $size == 0} {
      set driver [lindex $chain [expr {$index - $size}]]
    } else {
      set driver [lindex $chain [expr {$index - $index % $size}]]
    }
    set previous [lindex $chain [expr {$index - 1}]]
    if {$driver eq $previous} {
      continue
    }
    set inst [$block findInst [lindex $chain $index]]
    set input [lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    set output_of {{name} {
      set inst [[ord::get_db_block] findInst $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
      error "buffer $name has no output"
    }}
    set old_net [$input getNet]
    set new_net [apply $output_of $driver]
    if {$old_net ne [apply $output_of $previous]} {
      error "buffer [lindex $chain $index] is not driven by $previous"
    }
    set pin "[lindex $chain $index]/[[$input getMTerm] getName]"
    disconnect_pin [$old_net getName] $pin
    connect_pin [$new_net getName] $pin
    lappend changed [$old_net getName] [$new_net getName]
  }
  return [lsort -unique $changed]
}
