# Platform and design setup

set design rxe_bank
set build_dir build/$design
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set_thread_count 4

set vt_flavors {L R SL}
set macro_masters {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64}

# Corners of this session
# The ss, tt and ff names follow the kit's SS, TT and FF Liberty. CORNERS
# overrides the default, because views are written one corner a session.
set corners {ss ff}
if { [info exists ::env(CORNERS)] && $::env(CORNERS) ne "" } {
  set corners $::env(CORNERS)
}

# Liberty files of one corner
proc cell_libraries { corner } {
  set kit_corner [string toupper $corner]
  set files {}
  foreach flavor $::vt_flavors {
    set vt ${flavor}VT
    lappend files \
      $::lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
  # The macros have a typical view only, which is read at every corner
  foreach master $::macro_masters {
    lappend files $::lib_dir/$master.lib
  }
  return $files
}

# Read Liberty by corner
proc read_corners { corners } {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [cell_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Read the bank's timing view of one corner
# Views written before flow/views.tcl limited the input slew carry no
# max_transition, and repair would then pass over the slew at the bank
# pins, so such a view stops the session.
proc read_bank_view { views corner } {
  set file $views/rxe_bank_$corner.lib
  set handle [open $file]
  set text [read $handle]
  close $handle
  set limits [regexp -all -inline {max_transition : ([0-9.]+);} $text]
  if { [llength $limits] == 0 } {
    error "$file limits the slew at no input pin: write the bank views again with make views-bank"
  }
  read_liberty -corner $corner $file
  set ::bank_slew_limit [lindex $limits 1]
  puts "Read $file, [expr { [llength $limits] / 2 }] input pins limited to $::bank_slew_limit ps"
}

# Give each bank input over the slew limit a repeater of its own
# repair_design judges a load's slew by the Elmore delay of the wire without
# the driver's own output slew, which at SS is 11 to 22 ps for a buffer into
# a few fF. At the bank's 20 ps limit it left 2,597 of 2,672 bank pins over
# the limit on run top-12's global route. A BUFx6f placed just outside the
# bank edge at the pin gives about 16 ps into 5.8 fF. The margin is that of
# repair_design. Call it after repair_design or detailed_placement in the
# same session: insert_buffer legalizes each repeater, and without the
# placer's grid it stopped on a floating point exception in a trial. The
# caller's next detailed_placement legalizes the upsized repeaters.
proc buffer_bank_pins { stage { margin 10 } { constants 0 } } {
  if { ![info exists ::bank_slew_limit] } {
    error "no bank view read, so the bank pins have no slew limit"
  }
  set block [ord::get_db_block]
  set target [expr { $::bank_slew_limit * (1.0 - $margin / 100.0) }]
  set site [ord::microns_to_dbu 0.5]
  set over {}
  set stronger {}
  set stacked {}
  set skipped 0
  foreach bank [$block getInsts] {
    if { [[$bank getMaster] getName] ne "rxe_bank" } {
      continue
    }
    set box [$bank getBBox]
    foreach iterm [$bank getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set pin [get_pins "[$bank getName]/[[$iterm getMTerm] getName]"]
      if { [get_property $pin slew_max] <= $target } {
        continue
      }

      # Skip a held net, and a pin held constant unless asked
      if { (!$constants && [sta::pin_sim_logic_value $pin] in {0 1}) || [$net isDoNotTouch] } {
        incr skipped
        continue
      }

      # Make an earlier stage's repeater stronger rather than stack another
      # Run top-14 stacked four BUFx6f with a buffer between each pair on
      # 111 bank pins, because a BUFx6f gives 18.3 ps into u_bank0's 7.8 fF
      # and each stage found the pin over its 18 ps again. The repeater
      # nearest the pin stays and is upsized, and every other buffer of the
      # chain up to the farthest repeater goes.
      set chain [pin_buffer_chain $net]
      set repeaters [lsearch -all -glob [lmap inst $chain { $inst getName }] bank_pin_*]
      if { [llength $repeaters] } {
        set near [lindex $repeaters 0]
        lappend stronger [lindex $chain $near]
        lappend stacked {*}[lrange $chain 0 [expr { $near - 1 }]] \
          {*}[lrange $chain [expr { $near + 1 }] [lindex $repeaters end]]
        continue
      }

      # Place the repeater outside the nearest edge of the bank
      lassign [$iterm getAvgXY] - x y
      set edges [list \
        [expr { $y - [$box yMin] }] [list $x [expr { [$box yMin] - $site }]] \
        [expr { [$box yMax] - $y }] [list $x [expr { [$box yMax] + $site }]] \
        [expr { $x - [$box xMin] }] [list [expr { [$box xMin] - $site }] $y] \
        [expr { [$box xMax] - $x }] [list [expr { [$box xMax] + $site }] $y]]
      set best ""
      foreach {distance point} $edges {
        if { $best eq "" || $distance < $best } {
          set best $distance
          set location $point
        }
      }
      lappend over [list $pin [lmap value $location { ord::dbu_to_microns $value }]]
    }
  }

  # Insert the repeaters once every pin has been judged
  set inserted 0
  foreach item $over {
    lassign $item pin location
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pin -location $location \
      -buffer_name bank_pin_${stage}_$inserted -net_name bank_pin_${stage}_net_$inserted
    incr inserted
  }

  # Take out the stacked buffers
  # A repeater that drives a bank pin itself stays, even when it also lies
  # in another pin's chain.
  set stronger [lsort -unique $stronger]
  set removed {}
  foreach inst [lsort -unique $stacked] {
    if { $inst ni $stronger } {
      lappend removed [$inst getName]
    }
  }
  # remove_buffers with a list of instances took out every buffer of the
  # design in a trial, so each is taken out by hand, after the insertions,
  # which need the parasitics of every net. The caller estimates or reads
  # the parasitics again.
  foreach name $removed {
    take_out_buffer [$block findInst $name]
  }

  # Upsize the repeaters at the pins
  set ladder {BUFx6f BUFx12f BUFx16f BUFx24}
  set upsized 0
  set strongest 0
  foreach repeater $stronger {
    regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [[$repeater getMaster] getName] - size flavor
    set step [lsearch $ladder $size]
    if { $step < 0 || $step == [llength $ladder] - 1 } {
      incr strongest
      continue
    }
    $repeater swapMaster [[ord::get_db] findMaster [lindex $ladder [expr { $step + 1 }]]_ASAP7_75t_$flavor]
    incr upsized
  }

  puts "Bank pins: $inserted repeaters for pins over $target ps, $upsized repeaters upsized\
    ([llength $removed] stacked buffers taken out, $strongest already at the largest size),\
    $skipped constant or held pins left"
}

# Buffers in a row in front of a net, nearest first
# The walk stops at a gate, a held buffer or a buffer with more than one
# load, so that taking the chain's buffers out changes no other path.
proc pin_buffer_chain { net } {
  set chain {}
  while { [llength $chain] < 16 } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      break
    }
    set buffer [$driver getInst]
    if { ![string match BUF* [[$buffer getMaster] getName]] || [$buffer isDoNotTouch]
         || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] } {
      break
    }
    lappend chain $buffer
    set net [[$buffer findITerm A] getNet]
    if { $net eq "NULL" } {
      break
    }
  }
  return $chain
}

# Take a buffer out and give its loads its input net
proc take_out_buffer { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if { [llength [$output getBTerms]] || [$output isDoNotTouch] } {
    error "buffer [$inst getName] drives a port or a held net"
  }
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Driver pin of a net, or an empty string
proc net_driver { net } {
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return $pin
    }
  }
  return ""
}

# Read the technology, cell and macro LEF
proc read_technology { } {
  read_lef $::lef_dir/asap7_tech_1x_201209.lef
  foreach flavor $::vt_flavors {
    read_lef $::lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    read_lef $::lef_dir/$master.lef
  }
}

# Read the constraints
# The flow SDC leaves scan_en and test_mode free, so that shift paths get hold
# repair too. Without it the functional SDC is read.
proc read_constraints { } {
  set sdc constraints/$::design.flow.sdc
  if { ![file exists $sdc] } {
    set sdc constraints/$::design.func.sdc
  }
  if { [info exists ::env(BANK_SDC)] && $::env(BANK_SDC) ne "" } {
    set sdc $::env(BANK_SDC)
  }
  puts "Reading $sdc"
  utl::teeStringBegin
  read_sdc $sdc
  set ::sdc_messages [utl::teeStringEnd]

  # Time the scan ports for hold only
  # The flow leaves scan_en and test_mode free so that shift paths get hold
  # repair, but the scan ports change only under the 10 ns shift clock. Their
  # setup at the functional period would send repair after the scan enable
  # tree and keep hold repair off the scan inputs.
  set_false_path -setup -from [get_ports {scan_en test_mode scan_in*}]
}

# Fail on a constraint that matches nothing or an unconstrained endpoint
proc check_constraints { } {
  set missing [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $::sdc_messages]
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set report [utl::teeStringEnd]
  set unconstrained [regexp -all -line {unconstrained endpoint} $report]
  set unclocked [regexp -all -line {no clock} $report]
  puts "Constraints: $missing names not found, $unconstrained unconstrained endpoint reports, $unclocked unclocked register reports"
  if { $missing || $unconstrained || $unclocked } {
    error "the constraints do not cover the design"
  }
}

# Fail on an instance whose supply pin is not connected or a broken grid
# Before legalization cells are off the rails, so only the grid is traced.
proc check_supplies { {legal 1} } {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
      if { [$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL" } {
        puts "Unconnected supply pin [$inst getName]/[[$pin getMTerm] getName]"
        incr open
      }
    }
  }
  if { $open } {
    error "$open supply pins are not connected"
  }
  set mode [expr { $legal ? "" : "-floorplanning" }]
  check_power_grid -net VDD {*}$mode
  check_power_grid -net VSS {*}$mode
  puts "Supplies: every supply pin connected, VDD and VSS grids checked"
}

# Cells never chosen by repair
# Tall x1p and xp cells crowd the pins, DFFHQx4 has no scan twin, and scan flops
# and clock gates come only from the scan and synthesis steps.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Cells for repair
# The HB delay cells are barred with the other xp cells, but they give hold
# delay at the least area in front of the macros.
proc set_repair_cells { } {
  set_dont_use $::dont_use_cells
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

# Parasitics per layer
# The kit's clock estimate of 51 ohm/um is for M2 and M3 wires. The tree here is
# routed on M5 at 19 ohm/um, so clock nets are estimated on that layer.
proc set_platform_rc { } {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Routing layers of the bank
set min_layer M2
set max_layer M5
set min_clock_layer M4

# Report a stage's timing and area
proc report_stage { stage } {
  puts "Report for $stage"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Write a stage's database
proc save_stage { name } {
  puts "Writing $::build_dir/$name.odb"
  write_db $::build_dir/$name.odb
}

# Read a stage's database and the constraints
proc load_stage { name } {
  puts "Reading $::build_dir/$name.odb"
  read_corners $::corners
  read_db $::build_dir/$name.odb
  read_constraints
  set_platform_rc
}

# Read a stage after the tree with its wires estimated first
# The port budgets count from the register nearest the registers' mean clock
# arrival, which the constraints choose when they are read. Sign-off reads its
# parasitics first, and read before any parasitics the choice sat 8 ps
# earlier at FF on the tree of run bank-12.
proc load_stage_wired { name } {
  puts "Reading $::build_dir/$name.odb"
  read_corners $::corners
  read_db $::build_dir/$name.odb
  set_platform_rc
  estimate_parasitics -placement
  read_constraints
}

# Liberty pin of a tie cell
proc tie_pin { cell port } {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  return [get_name [get_property $lib_cell library]]/$cell/$port
}

# Check that every macro is placed, inside the core, on the grid and apart
proc check_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    if { ![$inst isPlaced] } {
      error "macro [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
         || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
      error "macro [$inst getName] is outside the core"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if { [$box xMin] % $grid || [$box yMin] % $grid } {
      error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
           && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
    puts [format "Macro %-40s %-20s %8.3f %8.3f %s" [$inst getName] \
      [[$inst getMaster] getName] [ord::dbu_to_microns [$box xMin]] \
      [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
  }
  puts "Macros checked: [llength $macros]"
}
