# ECO procedures of the bank

# Read extracted parasitics
# One extraction serves every corner, but it is read once a corner: read once
# in a session of several corners, the fast corner's hold came out several ps
# away from sign-off's. The constraints come after the parasitics, because
# the port budgets count from the mean clock arrival at the time the SDC is
# read, and read before, it was 60 ps late and showed 563 false port misses.
proc read_extracted { file } {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $file
  foreach corner $::corners {
    read_spef -corner $corner $file
  }
}

# Read parasitics written by an earlier session
# Extraction drops the router's patches from the wires in memory, and the
# incremental detailed route then read every wire as broken (1.7 million
# markers and a crash), so a session that routes again never extracts first.
proc read_parasitics { file } {
  foreach corner $::corners {
    read_spef -corner $corner $file
  }
}

proc report_corners { stage } {
  puts "Report for $stage"
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "  %s: setup %.1f ps, hold %.1f ps" $corner \
      [expr { [sta::worst_slack_scene $scene max] * 1e12 }] \
      [expr { [sta::worst_slack_scene $scene min] * 1e12 }]]
  }
  report_tns
}

# Timer name of a database pin, without the escapes of bus brackets
proc pin_name { pin } {
  return [string map {\\ {}} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}

# Swap the cells of setup paths to SLVT
# Each logic cell on a path under the margin goes to SLVT, delay cells and
# flip-flops aside. A swap keeps the footprint, so it needs no new placement.
# It runs again after the hold cells, which take some of the setup room.
proc swap_to_slvt { margin } {
  set swaps 0
  for { set round 0 } { $round < 3 } { incr round } {
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if { ![get_property $pin is_port] } {
          lappend cells [[sta::sta_to_db_pin $pin] getInst]
        }
      }
    }
    set swapped 0
    foreach inst [lsort -unique $cells] {
      set master [[$inst getMaster] getName]
      if { [$inst isDoNotTouch] || [regexp {^(SDF|ICG|HB)} $master] || ![regexp {_ASAP7_75t_(L|R)$} $master] } {
        continue
      }
      set faster [[ord::get_db] findMaster [regsub {_(L|R)$} $master _SL]]
      if { $faster ne "NULL" } {
        $inst swapMaster $faster
        incr swapped
      }
    }
    incr swaps $swapped
    if { $swapped == 0 } {
      break
    }
  }
  puts "Cells swapped to SLVT: $swaps"
}
