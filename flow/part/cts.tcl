source flow/part/setup.tcl
source flow/part/check.tcl
read_db $part_dir/4_place.odb
read_libraries {slow fast}
read_flow_constraints
set_parasitics
set block [ord::get_db_block]
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_dont_use $dont_use

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc area_of {insts} {
  set dbu [$::block getDefUnits]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc cell_area {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![is_macro $inst]} {
      lappend cells $inst
    }
  }
  return [area_of $cells]
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# apart from the flops. Their clock pins come off clk now and join the flop
# tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} continue
  set iterm [$inst findITerm A_CLK]
  if {[$iterm getNet] ne "NULL"} {
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 sinks and the root wire from the east-edge tap is buffered every
# 100 um. The gates' output nets get trees of their own.
set cell_area_before [cell_area]
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each SRAM clock pin gets a buffer of its own, fed from the ungated tree
# where the arrival comes closest to 0.1 ns ahead of the flops of the SRAM's
# own wrapper, with a penalty for distance. The early clock takes part of the
# macros' long input hold time (0.84 ns at the slow corner) off the
# flop-to-SRAM paths and gives the read path a little more time.
proc clock_buffers {} {
  set buffers {}
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# Only buffers of the ungated tree qualify, whose input nets carry clk itself.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
proc behind_gate {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    if {$net in $::gated_nets} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc slow_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict get $times clk slow]
}

set free_buffers {}
foreach inst [clock_buffers] {
  if {![behind_gate [[$inst findITerm X] getNet]]} {
    lappend free_buffers $inst
  }
}
set flop_latencies [dict get [::clock_arrival::latencies] clk]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set buffer_delay 0.13e-9
set penalty_per_um [expr {0.1e-9 / 500.0 / [$block getDefUnits]}]
foreach iterm $sram_clock_pins {
  set sram [$iterm getInst]
  set wrapper [lindex [split [$sram getName] .] 0]
  set own {}
  dict for {pin corners} $flop_latencies {
    if {[string match $wrapper.* [sta::get_full_name $pin]]} {
      lappend own [dict get $corners slow]
    }
  }
  set target [expr {[tcl::mathop::+ {*}$own] / [llength $own] - 0.1e-9}]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best ""
  set best_cost 1e18
  foreach leaf $free_buffers {
    set parent [[$leaf findITerm A] getNet]
    if {[llength [$parent getITerms]] >= 8} continue
    lassign [centre $leaf] x y
    set error [expr {abs([slow_arrival [$leaf getName]/A] + $buffer_delay - $target)}]
    set cost [expr {$error + $penalty_per_um * (abs($x - $pin_x) + abs($y - $pin_y))}]
    if {$cost < $best_cost} {
      set best $leaf
      set best_cost $cost
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "no clock net with room for [$sram getName]"
  }

  # own buffer at the macro's clock pin
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$wrapper"]
  set net [odb::dbNet_create $block "clknet_sram_$wrapper"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/A_CLK from %s on %s, target %.3f ns, off by %.3f ns" [$sram getName] [$buffer getName] \
    [$parent getName] [expr {$target * 1e9}] [expr {$best_error * 1e9}]]
}
# STRAY SINKS
# The tree builder leaves a few registers on the nets that feed its leaf
# buffers. Such a net runs across a whole cluster of leaves, and a register
# at its end saw 161 ps of clock slew at typical (limit 150 ps). The
# registers of each such net move behind a buffer of their own at their
# centre, which also puts them one buffer deeper, as deep as their neighbours.
set stray_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      incr buffers
    } elseif {[string match sg13g2_*df* $master]} {
      lappend registers $iterm
    }
  }
  if {$buffers && [llength $registers]} {
    lappend stray_nets $net $registers
  }
}
estimate_parasitics -placement
set stray_count 0
foreach {net registers} $stray_nets {
  set x 0
  set y 0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] ok load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set pins [lmap iterm $registers {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $pins \
    -location [list [expr {$x / [llength $registers] / double([$block getDefUnits])}] \
      [expr {$y / [llength $registers] / double([$block getDefUnits])}]] \
    -buffer_name clkbuf_stray_$stray_count -net_name clknet_stray_$stray_count
  [[lindex $registers 0] getNet] setSigType CLOCK
  incr stray_count
}
puts "stray sinks: $stray_count clock nets that also feed leaf buffers got a buffer for their registers"
detailed_placement
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# CLOCK TREE FIGURES
# Latencies of the active edge at every register clock pin, midway between
# early and late, from the clk port.
proc report_clock_tree {title} {
  set latencies [dict get [::clock_arrival::latencies] clk]
  foreach corner {slow fast} {
    set flops {}
    set srams {}
    dict for {pin corners} $latencies {
      set time [expr {[dict get $corners $corner] * 1e9}]
      if {[string match RM_IHPSG13_* [[[$pin instance] cell] name]]} {
        lappend srams "[sta::get_full_name $pin] [format %.3f $time]"
      } else {
        lappend flops $time
      }
    }
    set low [tcl::mathfunc::min {*}$flops]
    set high [tcl::mathfunc::max {*}$flops]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    puts [format "%s %s: insertion delay to %d registers min %.3f max %.3f mean %.3f ns, spread %.3f ns" \
      $title $corner [llength $flops] $low $high $mean [expr {$high - $low}]]
    foreach sram $srams {
      puts "$title $corner: SRAM clock pin $sram ns"
    }
  }
}
report_clock_tree "tree"
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner
  report_clock_skew -hold -corner $corner
}

# BUDGETS AGAINST THE TREE
# With the tree built, the port budgets count from the registers' mean
# clock arrival.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

proc slack_ns {corner kind side} {
  set scene [sta::find_scene $corner]
  if {$kind eq "worst"} {
    return [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
  }
  return [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
}

proc report_slack {title} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $title $corner \
      [slack_ns $corner worst max] [slack_ns $corner total max] [slack_ns $corner worst min] [slack_ns $corner total min]]
  }
}
report_slack "after tree"

# TIMING REPAIR
# Setup first, then hold at both corners with a small margin.
repair_timing -setup -setup_margin 0.1 -verbose
report_slack "after setup repair"

repair_timing -hold -hold_margin 0.03 -verbose
report_slack "after hold repair"

# LEGALIZATION
# Legalizing moves repair buffers, so a second round of repair follows it.
detailed_placement
estimate_parasitics -placement
report_slack "legalized"
repair_timing -setup -setup_margin 0.1 -verbose
repair_timing -hold -hold_margin 0.03 -verbose
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
run_checks {{check_macros 1} check_supplies}
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
set total_area [cell_area]
puts [format "hold buffers: %d, %.1f um2, %.2f%% of %.1f um2 of standard cells" [llength $hold_buffers] \
  [area_of $hold_buffers] [expr {100.0 * [area_of $hold_buffers] / $total_area}] $total_area]
puts [format "tree and repair added %.1f um2 of cells" [expr {$total_area - $cell_area_before}]]

# REPORTS
estimate_parasitics -placement
report_clock_tree "final"
report_slack "final"
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded -digits 3
  report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded -digits 3
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage 5_cts
save_image -resolution 1.0 $part_dir/5_cts.png
