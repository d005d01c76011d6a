# Bank flavor swaps after the ECO route

source flow/common.tcl
# The bank's thread count from mk/pnr.mk (BANK_THREADS), over common.tcl's 4
if { [info exists ::env(BANK_THREADS)] && $::env(BANK_THREADS) ne "" } {
  set_thread_count $::env(BANK_THREADS)
}
set ::clock_tree_built 1
read_corners $corners
read_db $build_dir/6_2_eco.odb
set_platform_rc
set block [ord::get_db_block]
source flow/eco_common.tcl

# Read the routed ECO
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_2_eco.spef
}
read_constraints
set_propagated_clock [all_clocks]
report_corners "the second route"

# Slow the cells of hold paths to RVT
# The second route moved the clock wires, which shifted some slack by a few
# ps. Each cell of a hold path under the margin, the launching flip-flop
# included, goes to RVT where every path through it keeps 25 ps of setup.
# Only flavors change, so the routing stands.
set hold_margin 8.0
for { set round 0 } { $round < 2 } { incr round } {
  set cells {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [lrange [get_property $path_end points] 0 end-1] {
      set pin [get_property $point pin]
      if { ![get_property $pin is_port] } {
        lappend cells [[sta::sta_to_db_pin $pin] getInst]
      }
    }
  }
  set swapped 0
  foreach inst [lsort -unique $cells] {
    set master [[$inst getMaster] getName]
    if { [$inst isDoNotTouch] || [string match ICG* $master] || ![regexp {_ASAP7_75t_(L|SL)$} $master] } {
      continue
    }
    set slower [[ord::get_db] findMaster [regsub {_(L|SL)$} $master _R]]
    if { $slower eq "NULL" } {
      continue
    }
    set room 1e9
    foreach pin [$inst getITerms] {
      if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
        set paths [find_timing_paths -through [get_pins [pin_name $pin]] -path_delay max -group_path_count 1]
        if { [llength $paths] } {
          set room [expr { min($room, [get_property [lindex $paths 0] slack]) }]
        }
      }
    }
    if { $room >= 25.0 } {
      $inst swapMaster $slower
      incr swapped
    }
  }
  puts "Hold round $round: $swapped cells swapped to RVT"
  if { $swapped == 0 } {
    break
  }
}
report_corners "the hold swaps"

# Mend setup by threshold flavor
swap_to_slvt 3.0
report_corners "the setup swaps"

# Speed up delay cells and launching flip-flops with spare hold
# The ECO plans its delay cells on estimated wires, and a cell at the end of
# a long input wire read about 90 ps at FF once routed, where the plan took
# 13 ps (run bank-13). A delay cell or launching flip-flop of a path still
# short of setup goes to a faster flavor where every path through it keeps
# the given hold.
proc speed_up_short_paths { slack_max kept_hold rounds label } {
  for { set round 0 } { $round < $rounds } { incr round } {
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $slack_max -group_path_count 200 -endpoint_path_count 1] {
      set first 1
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if { ![get_property $pin is_port] } {
          set inst [[sta::sta_to_db_pin $pin] getInst]
          set master [[$inst getMaster] getName]
          if { [string match HB* $master] || ($first && [string match SDF* $master]) } {
            lappend cells $inst
          }
        }
        set first 0
      }
    }
    set swapped 0
    foreach inst [lsort -unique $cells] {
      set master [[$inst getMaster] getName]
      set faster ""
      foreach flavor {SL L} {
        if { [regexp "_$flavor\$" $master] } {
          break
        }
        set candidate [[ord::get_db] findMaster [regsub {_(R|L|SL)$} $master _$flavor]]
        if { $candidate ne "NULL" } {
          set faster $candidate
          break
        }
      }
      if { $faster eq "" } {
        continue
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          set output [get_pins [pin_name $iterm]]
        }
      }
      if { $output eq "" } {
        continue
      }
      $inst swapMaster $faster
      set hold [find_timing_paths -through $output -path_delay min -group_path_count 1]
      if { [llength $hold] && [get_property [lindex $hold 0] slack] < $kept_hold } {
        $inst swapMaster [[ord::get_db] findMaster $master]
        continue
      }
      puts "Cell [$inst getName] made [$faster getName]"
      incr swapped
    }
    puts "$label round $round: $swapped cells made faster"
    if { $swapped == 0 } {
      break
    }
  }
}

speed_up_short_paths 3.0 16.0 3 "Delay cell and flip-flop"

# Take the last setup misses with the hold rounds' margin
# Run bank-15 ended the rounds above 1.6 ps short on one input path, whose
# delay cells could only be made faster by giving up some of the 16 ps of
# hold. A path still under zero gets the same swaps where every path
# through the cell keeps the 8 ps that the hold rounds above keep.
speed_up_short_paths 0.0 8.0 2 "Last setup miss"
report_corners "the delay cell and flip-flop swaps"

# Write the final database, DEF and netlist
# They are written before extraction, which drops the router's patches.
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v

# Extract and report
# The constraints still hold the port budgets of the filled bank, so sign-off
# judges the port paths.
read_extracted $build_dir/6_final.spef
report_corners final
report_design_area
report_checks -path_delay min -group_path_count 5 > $build_dir/reports/eco_hold_after.rpt

# Stream the GDS
puts "Streaming $build_dir/6_final.gds"
exec klayout -zz -r flow/stream.py -rd def=$build_dir/6_final.def \
  -rd gds=$build_dir/6_final.gds -rd top=$design >@ stdout 2>@ stderr
