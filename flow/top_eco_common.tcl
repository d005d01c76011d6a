# ECO procedures of the top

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
proc unwired_nets { } {
  set unwired 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" } {
      incr unwired
    }
  }
  return $unwired
}

# Pins over the slew limit, by the timer's present parasitics
proc slew_violators { } {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set names {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    lappend names $name
  }
  return [lsort -unique $names]
}
