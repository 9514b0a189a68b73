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

# A missing or broken input ends the session at once, since no figure after
# it would mean anything.
proc give_up {what} {
  puts "FAIL  $what"
  exit 1
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# The partition's nets are read into the top's parasitic networks only in
# OpenSTA's own hierarchical netlist. OpenROAD's hierarchical link leaves the
# clock net with no wire and hundreds of drivers unannotated.
if {[info commands ::ord::get_db] ne ""} {
  give_up "flat timing runs in sta, not in openroad"
}

# SETTINGS
set corner [setting CORNER slow]
set mode [setting MODE func]
set parasitics [setting PARASITICS extracted]
set top_netlist [setting TOP_NETLIST build/caf_top/6_final.v]
set part_netlist [setting PART_NETLIST build/caf_part/6_final.v]
set top_spef [setting TOP_SPEF build/caf_top/6_final_${corner}.spef]
set part_spef [setting PART_SPEF build/caf_part/6_final_${corner}.spef]
set partitions [setting PARTITIONS {u_part0 u_part1 u_part2 u_part3}]
set tap_spread_limit [setting TAP_SPREAD_NS 0.15]
set insertion_limit [setting INSERTION_NS 5.1]
set skew_limit [setting SKEW_NS 0.7]
set unannotated_limit [setting UNANNOTATED_LIMIT 10]
set path_count [setting PATH_COUNT 5]
set kit [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set sdc constraints/caf_top_$mode.sdc
puts "flat timing, corner $corner, mode $mode"

# LIBRARIES
# One corner a session. The SRAMs' fast view is characterized at -55 C.
switch $corner {
  slow { set cell_suffix slow_1p08V_125C; set sram_suffix slow_1p08V_125C }
  fast { set cell_suffix fast_1p32V_m40C; set sram_suffix fast_1p32V_m55C }
  default { give_up "no corner named $corner (slow or fast)" }
}
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]
foreach size {64x64 256x64 256x16 256x32} {
  lappend libraries $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_suffix.lib
}
foreach file [concat $libraries [list $top_netlist $part_netlist $top_spef $part_spef $sdc]] {
  if {![file readable $file]} {
    give_up "input $file missing"
  }
}
foreach file $libraries {
  read_liberty $file
}

# NETLISTS
read_verilog $top_netlist
read_verilog $part_netlist
link_design caf_top
puts "netlists $top_netlist, $part_netlist"

# Each partition instance must be the partition's own netlist, not a black
# box left by a missing or renamed module.
set found [lsort [lmap cell [get_cells -quiet -filter "ref_name == caf_part" *] {get_full_name $cell}]]
check_result [expr {$found eq [lsort $partitions]}] "partition instances [join $found { }] (expected [join $partitions { }])"
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] == 0 || ![get_property $cell is_hierarchical]} {
    give_up "$instance not linked to the caf_part netlist"
  }
}
set references {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  dict set references [get_property $cell ref_name] 1
}
set unlinked {}
foreach reference [dict keys $references] {
  if {[llength [get_lib_cells -quiet */$reference]] == 0} {
    lappend unlinked $reference
  }
}
if {[llength $unlinked]} {
  give_up "cells without a library view: [join [lrange $unlinked 0 9] {, }]"
}

# PARASITICS
# The top's SPEF goes first, because reading a net at the top clears what the
# partition's SPEF added to it. Nothing may be timed before the last file is
# read, or the top's nets keep reduced models without the partitions' wire.
read_spef $top_spef
foreach instance $partitions {
  read_spef -path $instance $part_spef
}
if {$parasitics eq "estimated"} {
  puts "parasitics estimated from placement, not extracted: $top_spef, $part_spef"
} else {
  puts "parasitics $top_spef, $part_spef once for each of [join $partitions { }]"
}

# CONSTRAINTS
# Port budgets count from the mean arrival at every clk register of both levels.
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ANNOTATION
# Drivers without a load, such as unused SRAM outputs and AHB address bits,
# carry no wire and are left out of the count.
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

# SLACK
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
puts "setup WNS [ns $setup_wns] TNS [ns $setup_tns] ns, hold WNS [ns $hold_wns] TNS [ns $hold_tns] ns"
check_result [expr {$setup_wns >= 0.0}] "setup WNS [ns $setup_wns] ns"
check_result [expr {$hold_wns >= 0.0}] "hold WNS [ns $hold_wns] ns"

# CLOCK ARRIVALS
# Latencies of the active edge, midway between early and late, as the port
# budgets read them. SRAMs count for insertion delay but not for skew, since
# each is clocked a little ahead of its flops on purpose.
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk]} {
  give_up "no register on clk"
}
set flops {}
set srams {}
dict for {pin corners} [dict get $latencies clk] {
  set time [lindex [dict values $corners] 0]
  set name [get_full_name $pin]
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend srams [list $name $time]
  } else {
    lappend flops [list $name $time]
  }
}

proc spread {entries} {
  set times [lmap entry $entries {lindex $entry 1}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# Figures of each level on its own, for reading against the level reports.
set levels [dict create top {}]
foreach entry $flops {
  set owner [lindex [split [lindex $entry 0] /] 0]
  dict lappend levels [expr {$owner in $partitions ? $owner : "top"}] $entry
}
foreach level [concat top $partitions] {
  if {![dict exists $levels $level] || [llength [dict get $levels $level]] == 0} {
    check_result 0 "$level has registers on clk"
    continue
  }
  set own [dict get $levels $level]
  lassign [spread $own] low high mean
  puts "$level: [llength $own] registers, arrival min [ns $low] max [ns $high] mean [ns $mean] ns, spread [ns [expr {$high - $low}]] ns"
}
foreach entry $srams {
  puts "SRAM clock pin [lindex $entry 0] [ns [lindex $entry 1]] ns"
}

# PARTITION TAPS
# A tap's arrival is read at the first cells on the partition's side of its
# clk pin, which sit next to the pin.
set taps {}
foreach instance $partitions {
  set best ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk]} continue
    set time [lindex [dict values [dict get $times clk]] 0]
    if {$best eq "" || $time < [lindex $best 1]} {
      set best [list [get_full_name $pin] $time]
    }
  }
  if {$best eq ""} {
    give_up "$instance/clk reaches no cell inside the partition"
  }
  puts "tap $instance/clk [ns [lindex $best 1]] ns (at [lindex $best 0])"
  lappend taps $best
}

# TARGETS
lassign [spread $taps] low high
check_result [expr {($high - $low) * 1e9 <= $tap_spread_limit}] \
  "tap arrival spread [ns [expr {$high - $low}]] ns (target $tap_spread_limit ns)"
lassign [spread [concat $flops $srams]] low high
puts "insertion delay from clk to [llength $flops] registers and [llength $srams] SRAMs: min [ns $low] max [ns $high] ns"
check_result [expr {$high * 1e9 <= $insertion_limit}] "insertion delay max [ns $high] ns (target $insertion_limit ns)"
lassign [spread $flops] low high
check_result [expr {($high - $low) * 1e9 <= $skew_limit}] \
  "register arrival spread across clk [ns [expr {$high - $low}]] ns, min [ns $low] max [ns $high] ns (target $skew_limit ns)"

# WORST PATHS
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded -fields {slew cap} -digits 3
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded -fields {slew cap} -digits 3

# WORST PATH OF EACH CHECK
proc path_line {end} {
  return "slack [ns [$end slack]] ns from [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
}
foreach delay {max min} check {setup hold} {
  set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  if {$worst eq ""} {
    give_up "no constrained $check path"
  }
  puts "worst $check [path_line $worst]"
}

# PARTITION BOUNDARIES
# Paths into each instance through its input pins and out of it through its
# output pins. The clk pin is in the set but carries no data path. The
# worst path is printed in full by a second search, narrowed to its endpoint.
foreach instance $partitions {
  foreach direction {input output} {
    set pins [get_pins -quiet -filter "direction == $direction" $instance/*]
    if {[llength $pins] == 0} {
      give_up "$instance has no $direction pins"
    }
    foreach delay {max min} check {setup hold} {
      set worst [lindex [find_timing_paths -through $pins -path_delay $delay -sort_by_slack] 0]
      if {$worst eq ""} {
        check_result 0 "boundary $instance $direction $check has no constrained path"
        continue
      }
      puts "boundary $instance $direction $check [path_line $worst]"
      report_checks -through $pins -to [get_property $worst endpoint] -path_delay $delay \
        -format full_clock_expanded -fields {slew cap} -digits 3
    }
  }
}

puts "flat timing $corner $mode: $failures failed"
if {$failures > 0} {
  exit 1
}
