# Top floorplan

source flow/common.tcl
set_thread_count $::env(TOP_THREADS)
set design kagu_rxe
set build_dir build/$design
set views $::env(BANK_VIEWS)

# Read the netlist with the bank abstract
read_corners $corners
read_technology
read_lef $views/rxe_bank.lef
foreach corner $corners {
  if { [file exists $views/rxe_bank_$corner.lib] } {
    read_liberty -corner $corner $views/rxe_bank_$corner.lib
  } else {
    puts "No $corner timing view of rxe_bank yet, paths into the banks are untimed"
  }
}
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Snap a coordinate in um down or up to a grid in um
proc snap { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

proc snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-6) * $grid }]
}

# Return an instance's outline in um
proc outline { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr { $value / double($dbu) }}]
}

# Collect instances of one master, sorted by name
proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# Measure the bank abstract
set bank_master [[ord::get_db] findMaster rxe_bank]
set bank_width [expr { [$bank_master getWidth] / double($dbu) }]
set bank_height [expr { [$bank_master getHeight] / double($dbu) }]
puts "rxe_bank abstract: $bank_width x $bank_height um"

# Derive the outline from the bank row
# Bank origins sit on 0.432 um in x and 2.16 um in y, so that the abstract's
# M4 and M5 pins stay on the top's tracks and its rows line up. Rounding up
# keeps every margin at least as wide as planned.
# The strips are 40 um and the east region 55 um. In run top-06, with 30 um
# strips, the 512-bit buses filled up to 72% of M4 in the strips, and the
# router's markers gathered where more than 55% of M4 ran over cells at more
# than 15% density. The east region held the write buffer at 29% density.
set west_margin 15.0
set channel 10.0
set east_region 55.0
set strip 40.0
set die_margin 2.16
set core_x0 $die_margin
set core_y0 $die_margin
set bank_x0 [snap_up [expr { $core_x0 + $west_margin }] 0.432]
set bank_pitch [snap_up [expr { $bank_width + $channel }] 0.432]
set bank_y [snap_up [expr { $core_y0 + $strip }] 2.16]
set bank_row_end [expr { $bank_x0 + 3 * $bank_pitch + $bank_width }]
set core_x1 [expr { $core_x0 + [snap_up [expr { $bank_row_end + $east_region - $core_x0 }] 0.216] }]
set core_y1 [expr { $core_y0 + [snap_up [expr { $bank_y + $bank_height + $strip - $core_y0 }] 0.54] }]
set die_x1 [expr { $core_x1 + $die_margin }]
set die_y1 [expr { $core_y1 + $die_margin }]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, banks %.3f um apart" \
  [expr { $core_x1 - $core_x0 }] [expr { $core_y1 - $core_y0 }] $die_x1 $die_y1 \
  [expr { $bank_pitch - $bank_width }]]

initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Place the banks in one row, west to east
set bank_index 0
foreach bank [instances_of rxe_bank] {
  set x [expr { $bank_x0 + $bank_index * $bank_pitch }]
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation R0 -exact
  $bank setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f" [$bank getName] $x $bank_y]
  incr bank_index
}
set banks [instances_of rxe_bank]
if { [llength $banks] != 4 } {
  error "expected four rxe_bank instances, found [llength $banks]"
}

# Chain the return bus at the banks
# Synthesis maps the OR of the four banks' beats to one four-input OR per bit,
# which the placer puts at the median bank, so three wires of every bit run
# along the south strip and the first global route overflowed there. Each OR
# is rebuilt as three two-input ORs in bank order, so that every bit of the
# bus is ORed beside the bank that joins it.
proc chain_return_bus { banks } {
  set block [ord::get_db_block]
  set or_master [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]
  set chained 0
  for { set bit 0 } { $bit < 512 } { incr bit } {
    set beats [lmap bank $banks { [$bank findITerm "wb_beat_data\[$bit\]"] getNet }]
    set loads [lmap pin [[lindex $beats 0] getITerms] { expr { [$pin isInputSignal] ? [$pin getInst] : [continue] } }]
    set gate [lindex $loads 0]
    if { [llength $loads] != 1 || ![string match OR4* [[$gate getMaster] getName]] } {
      continue
    }
    if { [lsort [lmap pin {A B C D} { [$gate findITerm $pin] getNet }]] ne [lsort $beats] } {
      continue
    }
    set output [[$gate findITerm Y] getNet]
    odb::dbInst_destroy $gate
    set chain [lindex $beats 0]
    for { set stage 1 } { $stage < 4 } { incr stage } {
      set cell [odb::dbInst_create $block $or_master return_or_${bit}_$stage]
      [$cell findITerm A] connect $chain
      [$cell findITerm B] connect [lindex $beats $stage]
      set chain [expr { $stage == 3 ? $output : [odb::dbNet_create $block return_chain_${bit}_$stage] }]
      [$cell findITerm Y] connect $chain
    }
    incr chained
  }
  puts "Return bus: $chained of 512 bits rebuilt as a chain along the banks"
}
chain_return_bus $banks

# Place the completion queue RAMs in the east region
# They stand against the last bank with their pins mirrored to the east, so
# that they face the AXI registers and leave the east edge to the AXI pins.
set region_x [expr { [lindex [outline [lindex $banks end]] 2] + 2.0 }]
set ram_master [[ord::get_db] findMaster fakeram_256x64]
set ram_height [expr { [$ram_master getHeight] / double($dbu) }]
set ram_gap 4.32
set ram_y [snap [expr { ($core_y0 + $core_y1) / 2 - $ram_height - $ram_gap / 2 }] 2.16]
foreach ram [instances_of fakeram_256x64] {
  place_macro -macro_name [$ram getName] -location [list [snap $region_x 0.432] $ram_y] -orientation MY -exact
  $ram setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f" [$ram getName] [snap $region_x 0.432] $ram_y]
  set ram_y [expr { $ram_y + [snap [expr { $ram_height + $ram_gap }] 2.16] }]
}

# Cut rows around the macros and insert taps
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Swap the top's flops for scan flops
source flow/scan.tcl
scan_swap_flops

# Give every tie load its own tie cell
repair_tie_fanout -separation 2 [tie_pin TIELOx1_ASAP7_75t_L L]
repair_tie_fanout -separation 2 [tie_pin TIEHIx1_ASAP7_75t_L H]

# Keep logic out of the channels
# The blockages are soft, so global placement leaves the channels empty while
# repair buffers for the nets that cross over the banks may still be legalized there.
for { set index 0 } { $index < 3 } { incr index } {
  set left [[lindex $banks $index] getBBox]
  set right [[lindex $banks [expr { $index + 1 }]] getBBox]
  set blockage [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
  $blockage setSoft
}

# Spread a list of pins evenly along one die edge between two coordinates
proc place_edge_pins { pins edge layer from to } {
  global die_x1 die_y1
  set count [llength $pins]
  set step [expr { ($to - $from) / $count }]
  set position [expr { $from + $step / 2 }]
  foreach pin $pins {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_x1 $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_y1] }
    }
    set size [expr { $edge in {west east} ? {0.3 0.024} : {0.024 0.3} }]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr { $position + $step }]
  }
}

proc port_names { pattern } {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# Silence the report of each pin snapped to a track
suppress_message PPL 70

# Place receive pins on the west edge along the bank row
# The skid buffer stands beside them in the west margin, so that its path to
# the broadcast register at mid-row can cross the banks on M6 instead of
# running along the north strip beside the broadcast itself. The handshake
# pins sit next to rx_tuser, whose flow bits the wake logic reads, so that the
# ready register and the wake logic are placed together beside them.
set handshake_pins {rx_tlast rx_tvalid rx_tready}
set receive_pins [lmap pin [port_names rx_*] { expr { $pin in $handshake_pins ? [continue] : $pin } }]
set first_user [lsearch -glob $receive_pins rx_tuser*]
set receive_pins [linsert $receive_pins $first_user {*}$handshake_pins]
place_edge_pins $receive_pins west M4 $bank_y [expr { $bank_y + $bank_height }]

# Place AXI write pins on the east edge
place_edge_pins [port_names axi_*] east M4 $core_y0 $core_y1

# Place ack pins on the north edge over the last bank and the east region
set last_bank_x [lindex [outline [lindex $banks end]] 0]
place_edge_pins [port_names ack_*] north M5 $last_bank_x $core_x1

# Place ring, clock, reset and test pins on the south edge near the middle
set middle [expr { $die_x1 / 2 }]
set south_pins [concat [port_names {ring_in_* ring_clk ring_rst_n}] [port_names {clk rst_n}] \
  [port_names {scan_* test_mode}] [port_names ring_out_*]]
place_edge_pins $south_pins south M5 [expr { $middle - 24 }] [expr { $middle + 24 }]

# Check that no port was left out
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    error "port [$bterm getName] has no pin"
  }
}

# Check the macros and build the grid
check_macros
source flow/top_pdn.tcl
check_supplies 0

report_design_area
save_stage 2_floorplan
