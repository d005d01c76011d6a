# Bank placement

source flow/common.tcl
# The bank's thread count from mk/pnr.mk (BANK_THREADS), over common.tcl's 4
if { [info exists ::env(BANK_THREADS)] && $::env(BANK_THREADS) ne "" } {
  set_thread_count $::env(BANK_THREADS)
}
source flow/scan.tcl

# The global step ends at 3_place.odb, where CI stops. The detail step goes on
# from there to a legal, repaired placement.
set step global
if { [info exists ::env(PLACE_STEP)] && $::env(PLACE_STEP) ne "" } {
  set step $::env(PLACE_STEP)
}

if { $step eq "global" } {
  load_stage 2_floorplan
  set block [ord::get_db_block]
  set_repair_cells

  # Find the root clock gate
  # It is the clock gate that the clk port drives. It stands at the clock
  # entry, fixed before the placer starts.
  set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
  set clock_x [expr { ([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2 }]
  set root_gate ""
  foreach pin [[[$block findBTerm clk] getNet] getITerms] {
    if { [string match ICG* [[[$pin getInst] getMaster] getName]] } {
      set root_gate [$pin getInst]
    }
  }
  if { $root_gate eq "" } {
    error "no clock gate on the clk port"
  }

  # Size the root gate
  # The RTL's x1 gate gave a 240 ps slew into the trunk at SS. The x8 gate
  # drives the trunk wire to the tree's root buffer.
  replace_cell [get_cells [$root_gate getName]] ICGx8DC_ASAP7_75t_L

  # Fix it on the first row above the pin
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= [ord::microns_to_dbu 1.08] && [$box xMin] <= $clock_x && [$box xMax] > $clock_x } {
      set gate_x [expr { [$box xMin] + ($clock_x - [$box xMin]) / $site_width * $site_width }]
      $root_gate setOrient [$row getOrient]
      $root_gate setLocation $gate_x [$box yMin]
      $root_gate setPlacementStatus FIRM
      break
    }
  }
  puts "Root clock gate [$root_gate getName] at [ord::dbu_to_microns [lindex [$root_gate getLocation] 0]]\
    [ord::dbu_to_microns [lindex [$root_gate getLocation] 1]]"

  # Buffer the ports
  # Every switching port gets its own buffer, so the boundary wire is driven
  # and loaded by a known cell. The cell is named because the resizer would
  # otherwise take a delay cell.
  buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

  # Place the reset capture register at its pin
  # The reset input has the bank's short input budget, and with the register
  # left to the placer the path missed SS setup by 4.5 ps after the ECO's hold
  # cells (run bank-11). The input buffer and its register are fixed on the
  # rows above the rst_n pin.
  set reset_bterm [$block findBTerm rst_n]
  set reset_box [[lindex [$reset_bterm getBPins] 0] getBBox]
  set reset_x [expr { ([$reset_box xMin] + [$reset_box xMax]) / 2 }]
  set reset_cells {}
  foreach pin [[$reset_bterm getNet] getITerms] {
    set buffer [$pin getInst]
    lappend reset_cells $buffer
    foreach output [$buffer getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        foreach load [[$output getNet] getITerms] {
          if { [$load isInputSignal] && [[[$load getInst] getMaster] isSequential] } {
            lappend reset_cells [$load getInst]
          }
        }
      }
    }
  }
  if { [llength $reset_cells] < 2 } {
    error "no reset capture register behind rst_n"
  }
  set level 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= [ord::microns_to_dbu 2.16] && [$box xMin] <= $reset_x && [$box xMax] > $reset_x \
        && $level < [llength $reset_cells] } {
      set inst [lindex $reset_cells $level]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr { [$box xMin] + ($reset_x - [$box xMin]) / $site_width * $site_width }] [$box yMin]
      $inst setPlacementStatus FIRM
      puts "Reset cell [$inst getName] fixed at [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]"
      incr level
    }
  }

  # Global placement
  set density 0.60
  if { [info exists ::env(PLACE_DENSITY)] && $::env(PLACE_DENSITY) ne "" } {
    set density $::env(PLACE_DENSITY)
  }
  global_placement -density $density -timing_driven -routability_driven \
    -pad_left 1 -pad_right 1

  # Stitch the scan chains
  scan_stitch_chains
  global_connect
  estimate_parasitics -placement
  report_stage "global placement"

  # Checks for CI
  check_macros
  check_supplies 0
  check_constraints
  save_stage 3_place
} elseif { $step eq "detail" } {
  load_stage 3_place
  set_repair_cells
  estimate_parasitics -placement

  # Repair slew, capacitance and fanout
  repair_design -slew_margin 20 -cap_margin 20
  repair_tie_fanout -separation 2 [tie_pin TIELOx1_ASAP7_75t_L L]
  repair_tie_fanout -separation 2 [tie_pin TIEHIx1_ASAP7_75t_L H]

  # Legalize
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  optimize_mirroring
  estimate_parasitics -placement

  # Repair setup with the ideal clock
  repair_timing -setup -setup_margin 30 -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"
  detailed_placement
  global_connect
  check_placement -verbose
  check_supplies
  estimate_parasitics -placement
  report_stage "detailed placement"
  save_stage 3_place_detail
} else {
  error "unknown placement step $step"
}
