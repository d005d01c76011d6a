# Bank floorplan

source flow/common.tcl
# The bank's thread count from mk/pnr.mk (BANK_THREADS), over common.tcl's 4
if { [info exists ::env(BANK_THREADS)] && $::env(BANK_THREADS) ne "" } {
  set_thread_count $::env(BANK_THREADS)
}
read_corners $corners
read_technology

# Read the netlist
set netlist $build_dir/1_synth.v
if { [info exists ::env(BANK_NETLIST)] && $::env(BANK_NETLIST) ne "" } {
  set netlist $::env(BANK_NETLIST)
}
puts "Reading $netlist"
read_verilog $netlist
link_design $design
read_constraints

# Outline
# The width is a multiple of 0.432 um (cell site and M5 pitch) and the height
# a multiple of 2.16 um (rows and M4 pitch). The core stands two rows in from
# every edge.
set die_width 145.584
set die_height 218.16
set core_margin 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr { $die_width - $core_margin }] [expr { $die_height - $core_margin }]]
source $platform_dir/openRoad/make_tracks.tcl

# Routing layers
# Bank signals stay on M2 to M5, and the clock on M4 and M5, whose estimate
# the tree is built with. The top routes over the bank on M6 and M7.
set_routing_layers -signal ${min_layer}-${max_layer} -clock ${min_clock_layer}-${max_layer}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the macros
proc macros_of { master pattern } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set bitmap_files [macros_of fakeregfile_128x64 *bitmap*]
set context_files [macros_of fakeregfile_128x64 *context*]
# Each data half (bits 511:256 and 255:0) is held by an even and an odd RAM,
# which share their write and read registers, so the pairs stack together.
set staging_rams [concat [macros_of fakeram7_64x256 *staging*high*] \
  [macros_of fakeram7_64x256 *staging*low*]]
if { [llength $staging_rams] != 4 } {
  set staging_rams [macros_of fakeram7_64x256 *staging*]
}
puts "Bitmap files: $bitmap_files"
puts "Context files: $context_files"
puts "Staging RAMs: $staging_rams"
if { [llength $bitmap_files] != 4 || [llength $context_files] != 2 || [llength $staging_rams] != 4 } {
  error "expected 4 bitmap files, 2 context files and 4 staging RAMs"
}

# Snap a coordinate down to a multiple of the M4 pitch
# Macro pins sit 0.060 um above a multiple of 0.048 um, so a macro whose origin
# is on that grid has every pin on an M4 track.
proc on_m4_grid { value } {
  return [expr { floor($value / 0.048 + 1e-6) * 0.048 }]
}

# Place the staging RAMs
# The four RAMs stack on the east core edge from the south, the upper data half
# at the top, pins facing west toward the staging registers. A RAM's lowest
# pin lies 0.048 um above its edge, and with the RAMs abutting, its wire broke
# M4 spacing to the obstruction of the RAM below, so they stand 0.48 um apart.
set ram_width 33.25
set ram_height 46.8
set ram_gap 0.48
set ram_x [expr { $core_right - $ram_width }]
set ram_y [on_m4_grid [expr { $core_bottom + 0.047 }]]
set slot 0
foreach name $staging_rams {
  set y [expr { $ram_y + (3 - $slot) * ($ram_height + $ram_gap) }]
  place_macro -macro_name $name -location [list $ram_x $y] -orientation R0
  incr slot
}

# Place the register files
# Two columns of three stand in the north-west, the west column mirrored so
# that both pin faces look into the channel between them, which holds the
# LOOP and HEAD logic. The two upper rows hold the bitmap files of the two
# slot halves, bits 63:0 in the west and 127:64 in the east, so that the files
# whose outputs LOOP merges stand one above the other. The context files stand
# below them, toward DECIDE and the tracker.
# The files block M1 to M4, so no horizontal route can cross a column. A
# 6.48 um street above each row (24 rows, about 135 M4 tracks) lets the LOOP
# channel reach the rest of the bank to the east.
set file_width 8.36
set file_height 33.6
set loop_channel 24.0
set file_street 6.48
set west_x $core_left
set east_x [expr { $west_x + $file_width + $loop_channel }]
set rows [list \
  [lrange $bitmap_files 0 1] \
  [lrange $bitmap_files 2 3] \
  $context_files]
set row 0
foreach pair $rows {
  set y [on_m4_grid [expr { $core_top - ($row + 1) * ($file_height + $file_street) }]]
  place_macro -macro_name [lindex $pair 0] -location [list $west_x $y] -orientation MY
  place_macro -macro_name [lindex $pair 1] -location [list $east_x $y] -orientation R0
  incr row
}

# Fix the macros
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}

# Keep-outs, taps and endcaps
# The 2 um halo is a hard keep-out: rows are cut around every macro and the
# row ends get endcaps.
set macro_halo 2.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Swap flops for scan flops
source flow/scan.tcl
scan_swap_flops

# Tie cells
repair_tie_fanout -separation 2 [tie_pin TIELOx1_ASAP7_75t_L L]
repair_tie_fanout -separation 2 [tie_pin TIEHIx1_ASAP7_75t_L H]

# Power grid
source flow/pdn.tcl

# Block M5 along each register file's pin face
# A file blocks M1 to M4 from 0.1 um inside its pin face, and the bank routes
# up to M5 only, so an M5 wire over a file can come down only in a street.
# The global router still counted the M5 tracks just inside the face as
# channel capacity, and the detailed router ran vertical wires there and
# dropped V4 onto the file's M4 obstruction: every M4 short of runs bank-11
# and bank-12 is such a via at x = 33.036 um, the first M5 track over the
# east column. A strip of 1 um of M5 over each face keeps those tracks out.
# It is made after the power grid, whose M5 straps may cross it.
set face_strip 1.0
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  set box [$inst getBBox]
  set strip [ord::microns_to_dbu $face_strip]
  if { [$inst getOrient] eq "MY" } {
    set x0 [expr { [$box xMax] - $strip }]
    set x1 [$box xMax]
  } else {
    set x0 [$box xMin]
    set x1 [expr { [$box xMin] + $strip }]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
  puts [format "M5 kept off the pin face of %s from x = %.3f to %.3f um" [$inst getName] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1]]
}

# Free M5 tracks along the north and south edges
# Signal pins take M5 tracks that keep 0.072 um from every supply strap, which
# is the spacing that the 0.12 um straps require.
set strap_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX] } {
        lappend strap_spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      }
    }
  }
}
proc free_tracks { low high } {
  set tracks {}
  set first [expr { int(ceil(($low - 0.012) / 0.048)) }]
  set last [expr { int(floor(($high - 0.012) / 0.048)) }]
  for { set track $first } { $track <= $last } { incr track } {
    set x [expr { 0.012 + $track * 0.048 }]
    set free 1
    foreach span $::strap_spans {
      if { $x + 0.012 + 0.072 > [lindex $span 0] && $x - 0.012 - 0.072 < [lindex $span 1] } {
        set free 0
        break
      }
    }
    if { $free } {
      lappend tracks $x
    }
  }
  return $tracks
}

# Spread a list of pins evenly over the free tracks of one edge span
proc place_edge_pins { pins edge low high } {
  set tracks [free_tracks $low $high]
  set count [llength $pins]
  if { $count > [llength $tracks] } {
    error "[llength $tracks] tracks for $count pins on the $edge edge"
  }
  set step [expr { double([llength $tracks]) / $count }]
  set depth 0.192
  if { $edge eq "north" } {
    set y [expr { $::die_height - $depth / 2 }]
  } else {
    set y [expr { $depth / 2 }]
  }
  for { set index 0 } { $index < $count } { incr index } {
    set x [lindex $tracks [expr { int($index * $step + $step / 2) }]]
    place_pin -pin_name [lindex $pins $index] -layer M5 -location [list $x $y] \
      -pin_size [list 0.024 $depth] -force_to_die_boundary
  }
  puts [format "Pins %-16s %4d on the %s edge from x = %.3f to %.3f" \
    [lindex [split [lindex $pins 0] \[] 0] $count $edge $low $high]
}

proc bus { name width } {
  set bits {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# North edge
# Ack records and credits lie over the west file column, the header over the
# LOOP channel and the payload over the staging registers in front of the
# RAMs. No pin lies over the east file column, whose top street is busy with
# traffic between the channel and the rest of the bank.
place_edge_pins [concat ack_valid [bus ack_record 64] ack_credit hdr_credit [bus beat_credit 7]] \
  north 1.0 10.0
place_edge_pins [concat in_wake in_valid in_first in_last in_init [bus in_header 128]] north 10.5 32.0
place_edge_pins [bus in_data 512] north 41.5 [expr { $ram_x - 0.5 }]

# South edge
# Configuration, status, reset and scan lie in the west, then the writeback
# requests, the clock and the payload beats in front of the RAMs.
place_edge_pins [concat [bus cfg_reserved 8] [bus stat_event 6] bank_idle bank_ready \
  rst_n test_mode scan_en [bus scan_in 8] [bus scan_out 8]] south 1.0 9.0
place_edge_pins [concat wb_req_valid [bus wb_req 72] wb_req_credit wb_send \
  wb_beat_valid wb_beat_last] south 9.5 38.0
place_edge_pins clk south 38.5 41.0
place_edge_pins [bus wb_beat_data 512] south 41.5 [expr { $ram_x - 0.5 }]

# Every port must have a place
foreach port [$block getBTerms] {
  if { [llength [$port getBPins]] == 0 } {
    error "port [$port getName] has no pin"
  }
}

# Check the floorplan
check_macros
report_design_area
save_stage 2_floorplan
