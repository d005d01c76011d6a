# Synthesis of one level

yosys -import
package require json

# Count the cells of a selection
proc count_cells { selection } {
  set answer [tee -q -s result.string select -count $selection]
  return [lindex $answer 0]
}

# Read the level's design description
set channel [open $::env(SYNTH_DESIGN)]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set result_dir $::env(SYNTH_RESULTS)
file mkdir $result_dir
puts "Synthesizing $top into $result_dir"

# Kit libraries at the slow corner
# LVT is named first, so flip-flops, clock gates and ties come from it.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set logic_libs {}
foreach flavor {LVT RVT SLVT} {
  lappend logic_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs {}
foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64} {
  lappend macro_libs $lib_dir/$macro.lib
}

# Read cells and macros as black boxes
foreach lib [concat $logic_libs [list $flop_lib] $macro_libs] {
  read_liberty -lib $lib
}

# Cells that mapping never picks
# Tall x1p and xp cells crowd pin access, DFFHQx4 and the low-active flops
# have no scan twin, and scan flops and clock gates are placed by their own
# steps.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

# Read the RTL
set slang_args [list --top $top]
if { [info exists ::env(SYNTH_BLACKBOXES)] } {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top

# Drop the RTL's assertions, which only simulation checks
chformal -remove

# Strip parameters from hardened block instances
# A hardened block has one build, and the back end reads no parameter
# overrides on a cell.
if { [info exists ::env(SYNTH_BLACKBOXES)] } {
  foreach module $::env(SYNTH_BLACKBOXES) {
    set cells [tee -q -s result.string dump $top/t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
      setparam -unset $name $top/t:$module
    }
  }
}

# Generic synthesis, flat, with fast adders
# Every optimization keeps don't-care bits, which stops Yosys from merging
# registers of equal input. The RTL repeats some on purpose, such as the
# reset register of each bank, so that each one is placed near its loads.
yosys proc
flatten
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc

# Note the word width of each memory
# The memory passes widen a memory whose write ports each cover several
# words, so memory_map names its flip-flops after the wide word. They get
# the RTL's element names back before the netlist is written, because
# sign-off matches registers to the RTL by name.
set word_widths [dict create]
foreach line [split [tee -q -s result.string dump m:*] \n] {
  if { [regexp {memory width (\d+) .*\\(\S+)$} $line match width name] } {
    dict set word_widths $name $width
  }
}
memory -nomap
set widened [dict create]
set name {}
foreach line [split [tee -q -s result.string dump t:\$mem_v2] \n] {
  if { [regexp {\\MEMID "(.*)"$} $line match memid] } {
    set name [string trimleft $memid \\]
  }
  if { [regexp {\\WIDTH (\d+)$} $line match wide] && [dict exists $word_widths $name] } {
    set width [dict get $word_widths $name]
    if { $wide != $width } {
      dict set widened $name [list $width [expr { $wide / $width }]]
    }
  }
}
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -keepdc
opt_clean -purge

# Gate enabled register groups
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# Open the new gates in scan shift
# The pass ties each test enable low. Those of a level with scan ports go to
# scan_en instead, like the RTL's own gates, so that every register behind
# them shifts.
if { [count_cells "$top/i:scan_en"] } {
  yosys cd $top
  foreach cell [tee -q -s result.string select -list t:ICG* n:\$auto\$clockgate* %i] {
    connect -port [lindex [split $cell /] end] SE scan_en
  }
  yosys cd
}

# Name each flip-flop after the bit that it holds
splitnets
yosys rename -wire t:*DFF*

# Map flip-flops
dfflibmap -liberty $flop_lib {*}$dont_use
opt -purge

# Map logic for delay at the slow corner
# The steps balance the logic as sums of products before mapping, then size
# and buffer it against the kit's timing. The stock script maps the head
# search's prefix trees into a chain of 70 gates.
setundef -zero
set abc_steps {
  strash {&get -n} {&st} {&syn2} {&if -g -K 6} {&synch2} {&put}
  dch {map -B 0.9}
  topo {stime -c} {buffer -c} {upsize -c} {dnsize -c}
}
set abc_script "+[join [lmap step $abc_steps { string map {" " ,} $step }] ";"]"
set constraints $result_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
set abc_libs {}
foreach lib $logic_libs {
  lappend abc_libs -liberty $lib
}
abc -script $abc_script -constr $constraints {*}$abc_libs {*}$dont_use
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Report cells and area
set stat_libs {}
foreach lib [concat $logic_libs [list $flop_lib] $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $result_dir/synth_stat.txt stat {*}$stat_libs

# Count cells by flavour
set total [count_cells "$top/t:*_ASAP7_75t_*"]
set flops [count_cells "$top/t:DFF*_ASAP7_75t_*"]
set gates [count_cells "$top/t:ICG*_ASAP7_75t_*"]
set macros [count_cells "$top/t:fake*"]
set slvt [count_cells "$top/t:*_ASAP7_75t_SL"]
set lvt [count_cells "$top/t:*_ASAP7_75t_L"]
set rvt [count_cells "$top/t:*_ASAP7_75t_R"]
set blocks 0
if { [info exists ::env(SYNTH_BLACKBOXES)] } {
  foreach module $::env(SYNTH_BLACKBOXES) {
    incr blocks [count_cells "$top/t:$module"]
  }
}
set share [expr { $total ? 100.0 * $slvt / $total : 0.0 }]
set report [open $result_dir/synth_cells.txt w]
foreach {label value} [list \
    design $top \
    cells $total \
    flip_flops $flops \
    clock_gates $gates \
    lvt_cells $lvt \
    rvt_cells $rvt \
    slvt_cells $slvt \
    slvt_percent [format %.1f $share] \
    macros $macros \
    hardened_blocks $blocks] {
  puts $report [format "%-16s %s" $label $value]
  puts [format "%-16s %s" $label $value]
}
close $report

# Rename flip-flops of widened memories after their elements
# Bit b of wide word w holds bit b % width of element w * factor + b / width.
# The names change only after mapping, so the mapped logic is the same as
# without them. Every cell moves to a temporary name first, because the new
# names of one word are the old names of another.
yosys cd $top
set moves {}
foreach cell [tee -q -s result.string select -list t:DFF*] {
  set cell [string range $cell [string length $top/] end]
  if { [regexp {^(.+)\[(\d+)\]\[(\d+)\](\$[^$]*)$} $cell match name word bit suffix] && [dict exists $widened $name] } {
    lassign [dict get $widened $name] width factor
    lappend moves $cell $name\[[expr { $word * $factor + $bit / $width }]\]\[[expr { $bit % $width }]\]$suffix
  }
}
foreach {from to} $moves {
  yosys rename $from $to.widened
}
foreach {from to} $moves {
  yosys rename $to.widened $to
}
yosys cd
puts "Renamed [expr { [llength $moves] / 2 }] flip-flops of widened memories"

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $result_dir/1_synth.v

# Hold the SLVT share to its limit
set slvt_limit 35.0
if { $share > $slvt_limit } {
  error "SLVT cells are [format %.1f $share]% of $total, above $slvt_limit%"
}
