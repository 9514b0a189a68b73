proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0
proc check_result {ok what} {
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

proc give_up {what} {
  puts "FAIL  $what"
  exit 1
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc spread {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# SETTINGS
set level [setting LEVEL caf_part]
set corner [setting CORNER slow]
set mode [setting MODE func]
set odb [setting LEVEL_ODB build/$level/6_final.odb]
set spef [setting LEVEL_SPEF ""]
set tap_spread_limit [setting TAP_SPREAD_NS 0.15]
set insertion_limit [setting INSERTION_NS 5.1]
set skew_limit [setting SKEW_NS 0.7]
set hold_limit [setting HOLD_BUFFER_PCT 10]
set unannotated_limit [setting UNANNOTATED_LIMIT 10]
set kit [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set sdc constraints/${level}_$mode.sdc
puts "$level, corner $corner, mode $mode, $odb"

# LIBRARIES
switch $corner {
  slow { set cell_suffix slow_1p08V_125C; set sram_suffix slow_1p08V_125C }
  fast { set cell_suffix fast_1p32V_m40C; set sram_suffix fast_1p32V_m55C }
  default { give_up "no corner named $corner (slow or fast)" }
}
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]
foreach size {64x64 256x64 256x16 256x32} {
  lappend libraries $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_suffix.lib
}
switch $level {
  caf_part {}
  caf_top { lappend libraries [setting PART_LIB_[string toupper $corner] build/caf_part/views/caf_part_$corner.lib] }
  default { give_up "no level named $level (caf_part or caf_top)" }
}
foreach file [concat $libraries [list $odb $sdc] [expr {$spef ne "" ? [list $spef] : {}}]] {
  if {![file readable $file]} {
    give_up "input $file missing"
  }
}
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  give_up "$odb holds [$block getName], not $level"
}
foreach file $libraries {
  read_liberty $file
}

# PARASITICS
# Without a SPEF, wires are estimated from placement with the level's own RC
# values. The estimate and a netlist of the same database can be written for
# the flat timing run.
if {$spef ne ""} {
  read_spef $spef
  puts "parasitics $spef"
} else {
  if {$level eq "caf_part"} {
    set ::env(PART_DIR) [setting PART_DIR build/caf_part]
    source flow/part/setup.tcl
  } else {
    set ::env(PART_LEF) [setting PART_LEF build/caf_part/views/caf_part.lef]
    set ::env(PART_LIB_SLOW) [setting PART_LIB_SLOW build/caf_part/views/caf_part_slow.lib]
    set ::env(PART_LIB_FAST) [setting PART_LIB_FAST build/caf_part/views/caf_part_fast.lib]
    source flow/top/platform.tcl
  }
  set_parasitics
  if {[setting SPEF_OUT ""] ne ""} {
    estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
    puts "parasitics estimated from placement, not extracted, written to $::env(SPEF_OUT)"
  } else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement, not extracted"
  }
}
if {[setting NETLIST_OUT ""] ne ""} {
  write_verilog $::env(NETLIST_OUT)
  puts "netlist written to $::env(NETLIST_OUT)"
}

# CONSTRAINTS
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ANNOTATION
# Drivers without a load carry no wire and are left out of the count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  if {[llength [get_pins -quiet $name]] == 1} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    lappend missing $name
    continue
  }
  if {[llength $net] == 0} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
set what "[llength $missing] loaded drivers without parasitics (limit $unannotated_limit)"
if {[llength $missing] > $unannotated_limit} {
  give_up "$what: [join [lrange $missing 0 4] {, }]"
}
check_result 1 $what

# CLOCK ARRIVALS
# Latencies of the active edge, midway between early and late, from the clk
# port. SRAMs count for insertion delay but not for skew, since each is
# clocked a little ahead of its flops on purpose. A partition's clock pin is
# a tap, not a register.
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk]} {
  give_up "no register on clk"
}
set flops {}
set srams {}
dict for {pin corners} [dict get $latencies clk] {
  set time [lindex [dict values $corners] 0]
  set master [[[$pin instance] cell] name]
  if {$master eq "caf_part"} continue
  if {[string match RM_IHPSG13_* $master]} {
    lappend srams [list [get_full_name $pin] $time]
  } else {
    lappend flops $time
  }
}
if {[llength $flops] == 0} {
  give_up "no register on clk"
}
lassign [spread $flops] low high mean
puts "insertion delay to [llength $flops] registers min [ns $low] max [ns $high] mean [ns $mean] ns"
foreach sram $srams {
  puts "SRAM clock pin [lindex $sram 0] [ns [lindex $sram 1]] ns"
}
check_result [expr {($high - $low) * 1e9 <= $skew_limit}] \
  "register arrival spread [ns [expr {$high - $low}]] ns (target $skew_limit ns)"
set latest [tcl::mathfunc::max $high {*}[lmap sram $srams {lindex $sram 1}]]
check_result [expr {$latest * 1e9 <= $insertion_limit}] "insertion delay max [ns $latest] ns (target $insertion_limit ns)"

# PARTITION TAPS
if {$level eq "caf_top"} {
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "caf_part"} continue
    set name [$inst getName]
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name/clk] vertices] 0] rise]
    if {![dict exists $times clk]} {
      give_up "$name/clk has no clock arrival"
    }
    set time [lindex [dict values [dict get $times clk]] 0]
    puts "tap $name/clk [ns $time] ns"
    lappend taps $time
  }
  if {[llength $taps] != 4} {
    give_up "[llength $taps] partition instances, expected 4"
  }
  lassign [spread $taps] low high
  check_result [expr {($high - $low) * 1e9 <= $tap_spread_limit}] \
    "tap arrival spread [ns [expr {$high - $low}]] ns (target $tap_spread_limit ns)"
}

# HOLD BUFFERS
# Every cell that the flow inserts for hold counts: repair_timing -hold names
# its cells hold1, hold2 and so on, and the partition's route stage puts a
# delay cell named hold_delay (with a number that insert_buffer may append) in
# front of each endpoint that repair leaves under its margin. Any other delay
# cell (sg13g2_dlygate*) counts too, since it serves no purpose but delay. RTL
# registers such as the top's hold array also start with hold, so a name must
# be one of those two forms. Fill and decap cells are not counted as standard
# cells.
set dbu [$block getDefUnits]
proc area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_kinds [dict create repair 0 delay_step 0 other_delay 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + [area $inst]}]
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name]} {
    dict incr hold_kinds repair
  } elseif {[regexp {^hold_delay(_?[0-9]+)?$} $name]} {
    dict incr hold_kinds delay_step
  } elseif {[string match sg13g2_dlygate* [$master getName]]} {
    dict incr hold_kinds other_delay
  } else {
    continue
  }
  set hold_area [expr {$hold_area + [area $inst]}]
  incr hold_count
}
puts [format "hold cells: %d from repair_timing -hold (hold<N>), %d from the delay-cell step (hold_delay), %d other delay cells" \
  [dict get $hold_kinds repair] [dict get $hold_kinds delay_step] [dict get $hold_kinds other_delay]]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
check_result [expr {$hold_share < $hold_limit}] [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of standard cells (target under %s%%)" \
  $hold_count $hold_area $hold_share $cell_area $hold_limit]

# UTILIZATION
# Free core area is the rows' length less what macros, their halos and hard
# placement blockages cover, row by row. Soft and partial blockages still
# take cells.
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow [list 0 0 0 0]
  if {$halo ne "NULL"} {
    set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lappend blocked [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
    [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0.0} continue
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set free 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered {}
  foreach rect $blocked {
    lassign $rect x0 y0 x1 y1
    if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} continue
    set x0 [expr {max($x0, [$box xMin])}]
    set x1 [expr {min($x1, [$box xMax])}]
    if {$x1 > $x0} {
      lappend covered [list $x0 $x1]
    }
  }
  set length [$box dx]
  set reach [$box xMin]
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span x0 x1
    set x0 [expr {max($x0, $reach)}]
    if {$x1 > $x0} {
      set length [expr {$length - ($x1 - $x0)}]
      set reach $x1
    }
  }
  set free [expr {$free + double($length) * [$box dy] / $dbu / $dbu}]
}
if {$free <= 0.0} {
  give_up "no free row area"
}
puts [format "utilization %.1f%% (%.0f um2 of standard cells in %.0f um2 of free rows)" \
  [expr {100.0 * $cell_area / $free}] $cell_area $free]

puts "$level $corner: $failures failed"
if {$failures > 0} {
  exit 1
}
