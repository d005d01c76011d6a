# ECO procedures of the top

# Signal pins of placed cells without a preferred access point
# The router's own pin access analysis runs on the ECO's placement, so that
# a pin left without access is found before the route rather than by a stop
# in it.
proc pins_without_access { } {
  pin_access
  set blocked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" } {
        continue
      }
      if { [llength [$iterm getPrefAccessPoints]] == 0 } {
        lappend blocked $iterm
      }
    }
  }
  return $blocked
}

# Place the changed cells again away from pins without access
# Each changed cell within reach of a blocked pin's cell, and the cell itself
# when it changed, is legalized again with wider padding, while every other
# cell stays locked. The pins are checked again after each round.
proc clear_blocked_pins { changed rounds } {
  set block [ord::get_db_block]
  set changed_set [dict create]
  foreach name $changed {
    dict set changed_set $name 1
  }
  set reach [ord::microns_to_dbu 1.0]
  set padding 2
  for { set round 1 } { 1 } { incr round } {
    set blocked [pins_without_access]
    puts "Pins without access after placement round $round: [llength $blocked]"
    if { [llength $blocked] == 0 } {
      return
    }
    foreach iterm $blocked {
      puts "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
    }
    if { $round > $rounds } {
      error "[llength $blocked] pins still without access after $rounds rounds of placement"
    }

    # Find the changed cells next to each blocked pin's cell
    set moved [dict create]
    foreach iterm $blocked {
      set box [[$iterm getInst] getBBox]
      foreach inst [$block getInsts] {
        if { ![dict exists $changed_set [$inst getName]] } {
          continue
        }
        set other [$inst getBBox]
        if { [$other xMin] <= [$box xMax] + $reach && [$other xMax] >= [$box xMin] - $reach
             && [$other yMin] <= [$box yMax] + $reach && [$other yMax] >= [$box yMin] - $reach } {
          dict set moved [$inst getName] $inst
        }
      }
    }
    if { [dict size $moved] == 0 } {
      error "no changed cell lies next to the [llength $blocked] pins without access"
    }

    # Place them again with wider padding
    incr padding
    set locked {}
    foreach inst [$block getInsts] {
      if { ![dict exists $moved [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set_placement_padding -instances [get_cells [dict keys $moved]] -left $padding -right $padding
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    puts "Legalized [dict size $moved] changed cells again with $padding sites of padding"
  }
}

# Slack of each corner, in ps
proc corner_figures { } {
  set figures {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    lappend figures $corner [list \
      [expr { [sta::worst_slack_scene $scene max] * 1e12 }] \
      [expr { [sta::total_negative_slack_scene_cmd $scene max] * 1e12 }] \
      [expr { [sta::worst_slack_scene $scene min] * 1e12 }]]
  }
  return $figures
}
# Count the SLVT share of the standard cells
proc slvt_share { } {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" } {
      continue
    }
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
  return [format "%d of %d cells (%.1f%%)" $slvt $cells [expr { 100.0 * $slvt / $cells }]]
}

# Write the ECO's summary table
proc report_figures { file columns } {
  set channel [open $file w]
  puts $channel [format "%-8s %-10s %12s %14s %12s" corner stage "setup (ps)" "setup TNS (ps)" "hold (ps)"]
  foreach {stage figures} $columns {
    foreach {corner values} $figures {
      lassign $values setup total hold
      puts $channel [format "%-8s %-10s %12.1f %14.1f %12.1f" $corner $stage $setup $total $hold]
    }
  }
  puts $channel "SLVT cells before: $::slvt_before"
  puts $channel "SLVT cells after: [slvt_share]"
  puts $channel "ECO cells: $::added added (delay cells), $::resized resized, $::swapped changed flavor only"
  puts $channel "Nets routed again: $::reroute_count"
  puts $channel "Hold end points under the margin after the delay cells: $::hold_under"
  if { [info exists ::markers] } {
    puts $channel "Markers left by the ECO route: $::markers"
  }
  close $channel
  puts [exec cat $file]
}

# Count the signal nets that have no routed wire
# The ECO keeps the wires of every net it does not change, so the count
# should grow only by the changed nets.
proc report_unwired { stage } {
  set unwired 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" } {
      incr unwired
    }
  }
  puts "Signal nets without a wire after $stage: $unwired"
}
