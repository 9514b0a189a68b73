source flow/top/platform.tcl
source flow/outline.tcl
source flow/part/check.tcl
set_thread_count $::env(THREADS)

# CONSTRAINTS
# STA only warns on a name that matches nothing; the count lets the checks
# fail on it.
set sdc_misses 0
if {[info commands ::sta::sta_warn_counted] eq ""} {
  rename ::sta::sta_warn ::sta::sta_warn_counted
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      incr ::sdc_misses
    }
    ::sta::sta_warn_counted $id $message
  }
}

# Scan enable is left free, as in placement, and bounded by one shift
# period; test mode stays at 0. The port goes in by variable, because STA
# parses the calling line of an exception as a list when it is made inside a
# procedure.
proc read_constraints {} {
  read_sdc constraints/caf_top_func.sdc
  unset_case_analysis [get_ports scan_en]
  set test_ports [get_ports scan_en]
  set_max_delay 40.0 -from $test_ports
}

read_db $::env(INPUT_DB)
read_libraries
read_constraints
set_parasitics
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / $::dbu / $::dbu}]
}

proc cell_area {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  return [area_of $cells]
}

# PARTITION INSERTION DELAY
# The partition's port budgets count from the mean register arrival, which
# its timing views do not carry: their clock tree path arcs give only the
# earliest and latest arrival. The mean is read from the partition's clock
# tree report.
set part_clock_log $::env(PART_CLOCK_LOG)
set part_insertion [dict create]
set log [open $part_clock_log]
foreach line [split [read $log] \n] {
  if {[regexp {^final (\w+): insertion delay to (\d+) registers min ([\d.]+) max ([\d.]+) mean ([\d.]+) ns} \
      $line -> corner count low high mean]} {
    dict set part_insertion $corner [dict create count $count min $low max $high mean $mean]
  }
}
close $log
foreach corner {slow fast} {
  if {![dict exists $part_insertion $corner]} {
    error "no final $corner insertion delay in $part_clock_log"
  }
  puts [format "partition insertion %s: mean %.3f ns (min %.3f, max %.3f) from %s" $corner \
    [dict get $part_insertion $corner mean] [dict get $part_insertion $corner min] \
    [dict get $part_insertion $corner max] $part_clock_log]
}

# The views' arcs set where the partition's registers lie in place. The
# partition's own report is timed with a sg13g2_buf_4 on its clock pin, where
# the H drives it with a sg13g2_buf_16, which read 0.16 ns long in C5. The
# mean keeps its place between the report's earliest and latest arrival.
set part_view_tree [dict create]
foreach corner {slow fast} variable {PART_LIB_SLOW PART_LIB_FAST} {
  set view [open $::env($variable)]
  set text [read $view]
  close $view
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      error "no ${side}_clock_tree_path arc in $::env($variable)"
    }
    dict set part_view_tree $corner $side $value
  }
  puts [format "partition view %s: clock tree path min %.3f max %.3f ns" $corner \
    [dict get $part_view_tree $corner min] [dict get $part_view_tree $corner max]]
  set report [dict get $part_insertion $corner]
  set place [expr {([dict get $report mean] - [dict get $report min]) / ([dict get $report max] - [dict get $report min])}]
  set view_min [dict get $part_view_tree $corner min]
  set view_max [dict get $part_view_tree $corner max]
  dict set part_insertion $corner [dict create count [dict get $report count] min $view_min max $view_max \
    mean [expr {$view_min + $place * ($view_max - $view_min)}]]
  puts [format "partition insertion %s in place: mean %.3f ns (min %.3f, max %.3f)" $corner \
    [dict get $part_insertion $corner mean] $view_min $view_max]
}

# CLOCK PORT, TAPS AND BLOCKAGES
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
$clock_net setSigType CLOCK
lassign [box_um [$clock_port getBBox]] x0 y0 x1 y1
set port_x [expr {($x0 + $x1) / 2.0}]
set port_y [expr {($y0 + $y1) / 2.0}]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_centre_x [expr {($die_x0 + $die_x1) / 2.0}]

set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "caf_part"} continue
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] ok x y
  set tap_x [um $x]
  set tap_y [um $y]
  dict set taps [$inst getName] [dict create pin $pin x $tap_x y $tap_y]
}
if {[dict size $taps] != 4} {
  error "expected four partition taps, found [dict size $taps]"
}
set tap_ys [lsort -real [lmap {name tap} $taps {dict get $tap y}]]
set tap_south [lindex $tap_ys 0]
set tap_north [lindex $tap_ys end]
foreach {name tap} $taps {
  dict set taps $name side [expr {[dict get $tap x] < $die_centre_x ? "west" : "east"}]
  dict set taps $name level [expr {[dict get $tap y] < ($tap_south + $tap_north) / 2.0 ? "south" : "north"}]
}

# The keep-out is the blockage with obstructions on the same box, the slots
# are the other blockages on the south edge, the bar the one above it.
set obstructed {}
foreach obstruction [$block getObstructions] {
  lappend obstructed [box_um [$obstruction getBBox]]
}
set slots {}
set bars {}
set keepout ""
foreach blockage [$block getBlockages] {
  set box [box_um [$blockage getBBox]]
  if {$box in $obstructed} {
    set keepout $box
  } elseif {[lindex $box 1] <= $die_y0} {
    lappend slots $box
  } else {
    lappend bars $box
  }
}
if {$keepout eq "" || [llength $slots] != 2 || [llength $bars] != 1} {
  error "expected a keep-out, two trunk slots and an H bar, found '$keepout', [llength $slots] and [llength $bars]"
}
lassign [lsort -real -index 0 $slots] west_slot east_slot
lassign [lindex $bars 0] bar_x0 bar_y0 bar_x1 bar_y1
set west_x [expr {([lindex $west_slot 0] + [lindex $west_slot 2]) / 2.0}]
set east_x [expr {([lindex $east_slot 0] + [lindex $east_slot 2]) / 2.0}]
set centre_x [expr {($west_x + $east_x) / 2.0}]
set centre_y [expr {($bar_y0 + $bar_y1) / 2.0}]
if {$port_x < [lindex $west_slot 0] || $port_x > [lindex $west_slot 2]} {
  error "clock pin at x $port_x is outside the west trunk slot"
}
puts [format "clock pin (%.2f, %.2f), H centre (%.2f, %.2f), slots at x %.2f and %.2f, bar %.2f to %.2f" \
  $port_x $port_y $centre_x $centre_y $west_x $east_x $bar_y0 $bar_y1]
foreach {name tap} $taps {
  puts [format "tap %s/clk (%.2f, %.2f) %s %s" $name [dict get $tap x] [dict get $tap y] \
    [dict get $tap level] [dict get $tap side]]
}

# ROW SLOTS
# A buffer goes on the row nearest to the wanted height where it fits whole,
# centred on x and clear of the H buffers already placed. Mirrored buffers
# are flipped so that their pins mirror too.
set rows [lmap row [$block getRows] {list $row {*}[box_um [$row getBBox]]}]
set taken {}

proc add_buffer {name master_name x y {flip 0} {side ""}} {
  set master [[ord::get_db] findMaster $master_name]
  set width [um [$master getWidth]]
  set best ""
  set best_distance 1e9
  foreach entry $::rows {
    lassign $entry row x0 y0 x1 y1
    if {$side eq "above" && $y0 < $y} continue
    if {$side eq "below" && $y1 > $y} continue
    set site [um [[$row getSite] getWidth]]
    set origin [expr {$x0 + round(($x - $width / 2.0 - $x0) / $site) * $site}]
    if {$origin < $x0 - 1e-6 || $origin + $width > $x1 + 1e-6} continue
    set clear 1
    foreach box $::taken {
      lassign $box bx0 by0 bx1 by1
      if {$origin < $bx1 && $bx0 < $origin + $width && $y0 < $by1 && $by0 < $y1} {
        set clear 0
      }
    }
    if {!$clear} continue
    set distance [expr {abs(($y0 + $y1) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best [list $row $origin $y0 $y1]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free row for $name near ($x, $y)"
  }
  lassign $best row origin y0 y1
  set orient [$row getOrient]
  if {$flip} {
    set orient [dict get {R0 MY MX R180} $orient]
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation [dbu $origin] [dbu $y0]
  $inst setPlacementStatus FIRM
  lappend ::taken [list $origin $y0 [expr {$origin + $width}] $y1]
  return $inst
}

# The slots' rows stop short of the partitions' halo, so each slot has one
# column of buffers, centred on the part of the rows inside it.
proc slot_column {slot} {
  lassign $slot sx0 sy0 sx1 sy1
  set low $sx1
  set high $sx0
  foreach entry $::rows {
    lassign $entry row x0 y0 x1 y1
    if {$x1 <= $sx0 || $x0 >= $sx1 || $y0 >= $sy1} continue
    set low [expr {min($low, max($x0, $sx0))}]
    set high [expr {max($high, min($x1, $sx1))}]
  }
  if {$high <= $low} {
    error "no rows in the trunk slot $slot"
  }
  return [expr {($low + $high) / 2.0}]
}
set west_column [slot_column $west_slot]
set east_column [slot_column $east_slot]
if {abs($west_column + $east_column - 2.0 * $centre_x) > 0.001} {
  error "slot columns at $west_column and $east_column do not mirror about $centre_x"
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc drive {inst input output} {
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
}

# SINKS OFF THE PORT NET
# Only the trunk stays on the port net. The partitions' pins go to their tap
# buffers, the SRAM clock pin waits for the register tree, and every other
# sink moves to the core branch.
set sram_pins {}
set core_sinks {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "caf_part"} {
    $iterm disconnect
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
    $iterm disconnect
  } else {
    lappend core_sinks $iterm
    $iterm disconnect
  }
}

# H
# The bar gap has no rows, so the centre holds a pair of buffers, one on
# either side of the gap, each driving its half of the bar. Each bar end has
# a buffer on its side of the gap, each leg one halfway down and one beside
# the tap. West buffers are placed and east ones mirrored about the centre.
set trunk_end [add_net clknet_h_trunk]
set h_buffers {}
set bar_nets {}
foreach level {south north} {
  set towards [expr {$level eq "south" ? "below" : "above"}]
  set end_y [expr {$level eq "south" ? $bar_y0 : $bar_y1}]
  set centre [add_buffer clkbuf_h_centre_$level sg13g2_buf_8 $centre_x $end_y 0 $towards]
  set bar_net [add_net clknet_h_centre_$level]
  drive $centre $trunk_end $bar_net
  dict set bar_nets $level $bar_net
  lappend h_buffers $centre
}
foreach {name tap} [lsort -stride 2 -index 0 $taps] {
  set side [dict get $tap side]
  set level [dict get $tap level]
  set flip [expr {$side eq "east"}]
  set x [expr {$side eq "west" ? $west_column : $east_column}]
  set end_y [expr {$level eq "south" ? $bar_y0 : $bar_y1}]
  set towards [expr {$level eq "south" ? "below" : "above"}]
  set tap_y [dict get $tap y]
  set branch ${side}_$level

  set bar_end [add_buffer clkbuf_h_bar_$branch sg13g2_buf_8 $x $end_y $flip $towards]
  set leg_net [add_net clknet_h_bar_$branch]
  drive $bar_end [dict get $bar_nets $level] $leg_net

  set leg [add_buffer clkbuf_h_leg_$branch sg13g2_buf_8 $x [expr {($end_y + $tap_y) / 2.0}] $flip]
  set tap_feed [add_net clknet_h_leg_$branch]
  drive $leg $leg_net $tap_feed

  set tap_buffer [add_buffer clkbuf_h_tap_$branch sg13g2_buf_16 $x $tap_y $flip]
  set tap_net [add_net clknet_h_tap_$branch]
  drive $tap_buffer $tap_feed $tap_net
  [dict get $tap pin] connect $tap_net
  lappend h_buffers $bar_end $leg $tap_buffer
}

# TRUNK
# Buffers at most trunk_step apart up the west column, from the first row
# above the keep-out to the row under the bar, on rows the H leaves free. The
# last trunk net runs along the bar to the centre pair.
set trunk_step 240.0
set first_y [expr {[lindex $keepout 3] + 1.89}]
set last_y [expr {$bar_y0 - 1.89}]
set stages [expr {max(1, int(ceil(($last_y - $first_y) / $trunk_step)))}]
set net $clock_net
set trunk_buffers {}
for {set stage 0} {$stage <= $stages} {incr stage} {
  set y [expr {$first_y + ($last_y - $first_y) * $stage / double($stages)}]
  set buffer [add_buffer clkbuf_h_trunk_$stage sg13g2_buf_16 $west_column $y]
  set output [expr {$stage == $stages ? $trunk_end : [add_net clknet_h_trunk_$stage]}]
  drive $buffer $net $output
  lappend trunk_buffers $buffer
  set net $output
}
set h_buffers [concat $trunk_buffers $h_buffers]

# Every east buffer must sit exactly where its west twin mirrors to.
foreach inst $h_buffers {
  if {![string match *_west_* [$inst getName]]} continue
  set twin [$block findInst [string map {_west_ _east_} [$inst getName]]]
  set offset [expr {abs([um [[$inst getBBox] xMin]] + [um [[$twin getBBox] xMax]] - 2.0 * $centre_x)}]
  if {$offset > 0.001} {
    error "[$twin getName] is [format %.3f $offset] um off the mirror of [$inst getName]"
  }
}
foreach inst $h_buffers {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  puts [format "%-28s %-13s %-4s (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] $x0 $y0]
}

# CORE BRANCH
# The top's registers and clock gates hang on a fifth branch from the end of
# the trunk, rooted a row above the north centre buffer.
set core_root [add_buffer clkbuf_core_root sg13g2_buf_8 $centre_x $bar_y1 0 above]
$core_root setPlacementStatus PLACED
set core_net [add_net clknet_core]
drive $core_root $trunk_end $core_net
foreach iterm $core_sinks {
  $iterm connect $core_net
}

# SLOT BLOCKAGES
# The legalizer takes a cell under a hard blockage for one off the rows, so
# the slots' blockages are cut back to leave out exactly the H buffers' boxes.
# The rest of each slot stays closed to other cells.
proc clear_blockages {insts} {
  foreach inst $insts {
    lassign [lmap value [box_um [$inst getBBox]] {dbu $value}] cx0 cy0 cx1 cy1
    foreach blockage [$::block getBlockages] {
      lassign [lmap value [box_um [$blockage getBBox]] {dbu $value}] bx0 by0 bx1 by1
      if {$bx0 > $cx0 || $bx1 < $cx1 || $by0 > $cy0 || $by1 < $cy1} continue
      odb::dbBlockage_destroy $blockage
      foreach {x0 y0 x1 y1} [list $bx0 $by0 $bx1 $cy0  $bx0 $cy0 $cx0 $cy1  $cx1 $cy0 $bx1 $cy1  $bx0 $cy1 $bx1 $by1] {
        if {$x1 > $x0 && $y1 > $y0} {
          odb::dbBlockage_create $::block $x0 $y0 $x1 $y1
        }
      }
      break
    }
  }
}
clear_blockages $h_buffers

# Supplies go on now, since global connection skips untouchable cells, and
# nothing repairs or resizes the H later.
global_connect
foreach inst $h_buffers {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net [concat [list $clock_net] [lmap inst $h_buffers {[$inst findITerm X] getNet}]] {
  set_dont_touch [get_nets [$net getName]]
}

# CLOCK TREES
# For the tree builder alone, clk is defined at the core branch root, so the
# H above it is no part of any clock and stays as placed, while the gated
# branches below it are built as in a stock tree.
# hclk gets a stock tree. Liberty's fanout limit of 8 binds the clock nets
# too. The constraints are read again afterwards, with clk on its port.
# The builder already steers round the hard blockages and placed macros
# (CTS-0201), and -obstruction_aware gave the same tree.
set period [get_property [get_clocks clk] period]
create_clock -name clk -period $period [get_pins clkbuf_core_root/X]
set cell_area_before [cell_area]
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -repair_clock_nets -apply_ndr none -dont_use_dummy_load
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK ARRIVALS
# Latency of the active edge midway between early and late, in ns, on
# updated timing.
proc arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner] * 1e9}]
}

proc tap_arrivals {corner} {
  return [lmap {name tap} $::taps {arrival $name/clk $corner}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc register_arrivals {corner} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend times [expr {[dict get $corners $corner] * 1e9}]
  }
  return $times
}

# The H runs on Metal5 and TopMetal1, far below the clock wires' estimated
# 1.0 ohm/um, so its taps arrive earlier once routed: 0.100 ns at slow in C5
# (2.224 estimated, 2.124 routed) and 0.094 ns in T8 (2.414, 2.320), 0.051 ns
# at fast in T8. The partitions' mean is taken at the routed tap.
set tap_routed_shortfall [dict create slow 0.095 fast 0.050]
proc partition_mean {corner} {
  return [expr {[mean [tap_arrivals $corner]] - [dict get $::tap_routed_shortfall $corner] \
    + [dict get $::part_insertion $corner mean]}]
}

# Legalizing, with a count of the clock buffers that it moves far.
proc legalize {} {
  set clock_cells {}
  foreach inst [$::block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && ![$inst isFixed]} {
      dict set clock_cells $inst [$inst getLocation]
    }
  }
  # The tree's wire buffers can land in the bar gap or over a partition,
  # further than the default 100 rows from a free site (DPL-0036).
  detailed_placement -max_displacement {2000 300}
  set far 0
  set furthest 0.0
  dict for {inst location} $clock_cells {
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set moved [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$moved > 20.0} {
      incr far
    }
    set furthest [expr {max($furthest, $moved)}]
  }
  puts [format "legalizing moved %d clock buffers more than 20 um, the furthest %.1f um" $far $furthest]
}

# CLOCK GATE OUTPUTS
# The builder puts a gated tree's root buffer among its registers, up to
# 470 um from the sg13g2_slgcp_1 that drives it, so the gate's delay follows
# the route (0.495 ns on the FFT's gate in C7, 0.428 ns in C8). A buffer
# beside each such gate drives the long wire instead.
set gate_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set gate_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gclk [$inst findITerm GCLK]
  set net [$gclk getNet]
  lassign [$gclk getAvgXY] ok gate_x gate_y
  set farthest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    set farthest [expr {max($farthest, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
  if {[um $farthest] < 100} continue
  set buffer [odb::dbInst_create $block $gate_buffer_master clkbuf_gate_[incr gate_buffers]]
  set gated_net [add_net [$net getName]_gated]
  $gclk disconnect
  $gclk connect $gated_net
  drive $buffer $gated_net $net
  set box [$inst getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "clock gate %s: buffer beside it, farthest load %.1f um" [$inst getName] [um $farthest]]
}
global_connect
legalize
estimate_parasitics -placement

# LEAF PADDING
# The tree builder puts some buffers over the partitions' edges and into the
# channels between them, so the tree is legalized before it is measured.
legalize
estimate_parasitics -placement

# LONG LEAVES
# Legalizing the tree moves some of its buffers far from where the builder
# put them (182 by more than 20 um, one by 458 um), which leaves leaf nets
# that run far from their driver to their registers: one leaf buffer stood
# 800 um from its eight registers, which saw 165 ps of clock slew at typical
# against 150. Where the sinks of such a net (registers and the padding
# buffers in front of them) lie together, they all move behind a new buffer
# at their centre. Where they lie apart, they are split along the longer
# side, and the half away from the driver gets a buffer of its own at its
# centre. Rounds go on until every such net, driver included, spans at most
# leaf_span um (width plus height of its box).
set leaf_span 150.0
proc long_leaves {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_*df* [[$inst getMaster] getName]] ||
          [string match clkbuf_pad_* [$inst getName]] || [string match clkbuf_split_* [$inst getName]]} {
        lappend sinks $iterm
      } else {
        incr others
      }
    }
    if {$others || [llength $sinks] < 2} continue
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set dx [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set dy [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    lassign [[$net getFirstOutput] getAvgXY] ok driver_x driver_y
    lappend xs $driver_x
    lappend ys $driver_y
    set reach [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$dx + $dy <= $::leaf_span && $reach <= $::leaf_span} continue
    # A net that a split made is not split again: each further split put
    # one more buffer in series on the same registers (five in a row on two
    # nets). It is counted and left.
    if {[string match clkbuf_split_* [[[$net getFirstOutput] getInst] getName]]} {
      incr ::split_left
      continue
    }
    if {$dx + $dy > $::leaf_span} {
      lappend found $net $sinks [expr {$dx >= $dy ? 1 : 2}]
    } else {
      lappend found $net $sinks 0
    }
  }
  return $found
}

set split_buffers {}
for {set round 0} {$round < 6} {incr round} {
  set split_left 0
  set long [long_leaves]
  puts "long leaves $round: [expr {[llength $long] / 3}] register nets over $leaf_span um"
  if {![llength $long]} break
  foreach {net sinks axis} $long {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] ok driver_x driver_y
    set placed {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      lappend placed [list $iterm $x $y]
    }
    if {$axis == 0} {
      # compact sinks far from their driver: all of them behind one buffer
      set halves [list $placed]
    } else {
      set placed [lsort -integer -index $axis $placed]
      set half [expr {[llength $placed] / 2}]
      set halves [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]]
    }
    set groups {}
    foreach group $halves {
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      set cx [expr {$sum_x / [llength $group]}]
      set cy [expr {$sum_y / [llength $group]}]
      lappend groups [list $group $cx $cy [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]]
    }
    set far [lindex [lsort -real -index 3 $groups] end]
    lassign $far group cx cy
    set pins [lmap entry $group {get_pins [[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]}]
    set count [llength $split_buffers]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $pins \
      -location [list [um $cx] [um $cy]] -buffer_name clkbuf_split_$count -net_name clknet_split_$count
    set inserted [[[lindex $group 0 0] getNet] getFirstOutput]
    [$inserted getNet] setSigType CLOCK
    lappend split_buffers [$inserted getInst]
  }
  estimate_parasitics -placement
}
puts "long leaves: [llength $split_buffers] buffers split far registers off their leaf nets, $split_left split nets still over $leaf_span um left as they are"
legalize
estimate_parasitics -placement

# The tree leaves the registers' arrivals spread over more than a nanosecond.
# Leaf nets whose registers arrive more than pad_window ahead of the latest
# get a buffer ahead of their registers, round by round. With 0.55 ns the
# routed top registers spread over 0.64 ns and, with the partitions' own
# 0.54 ns, the clk domain over 0.815 ns at the slow corner (limit 0.7 ns).
set pad_window 0.35
set pad_buffers {}
proc leaf_arrivals {corner} {
  set leaves {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves $net [list $pin [expr {[dict get $corners $corner] * 1e9}]]
  }
  return $leaves
}

# Only the registers move behind a pad buffer, because some leaf nets also
# feed the next level of the tree.
for {set round 0} {$round < 8} {incr round} {
  set leaves [leaf_arrivals slow]
  set latest [tcl::mathfunc::max {*}[lmap entry [concat {*}[dict values $leaves]] {lindex $entry 1}]]
  set floor [expr {$latest - $pad_window}]
  set early {}
  dict for {net entries} $leaves {
    if {[mean [lmap entry $entries {lindex $entry 1}]] < $floor} {
      lappend early $net [lmap entry $entries {lindex $entry 0}]
    }
  }
  puts [format "padding %d: latest register %.3f ns, %d leaf nets below %.3f ns" $round $latest \
    [expr {[llength $early] / 2}] $floor]
  if {![llength $early]} break
  foreach {net pins} $early {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set count [llength $pad_buffers]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $pins \
      -location [list [um [expr {$x / [llength $pins]}]] [um [expr {$y / [llength $pins]}]]] \
      -buffer_name clkbuf_pad_$count -net_name clknet_pad_$count
    set inserted [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
    [$inserted getNet] setSigType CLOCK
    lappend pad_buffers [$inserted getInst]
  }
  estimate_parasitics -placement
}
puts "padding: [llength $pad_buffers] buffers on early leaf nets"
legalize
estimate_parasitics -placement

# BALANCE
# The core registers' mean arrival at the slow corner must meet the
# partitions' registers, tap arrival plus the partition's own insertion
# delay. Where the core is early, buffers go in ahead of its first tree
# buffer, as many at a time as the last ones' delay suggests. Where the
# partitions are early, each of the four branches gets one more buffer ahead
# of its tap buffer, placed and mirrored like the H.
set delay_buffers {}
proc delay_core {count batch} {
  for {set index 0} {$index < $batch} {incr index} {
    set load [lindex [lsearch -all -inline -not [$::core_net getITerms] [$::core_root findITerm X]] 0]
    lassign [$load getAvgXY] ok x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$::core_net getName] -location [list [um $x] [um $y]] \
      -buffer_name clkbuf_core_delay_${count}_$index -net_name clknet_core_delay_${count}_$index
    set inserted [[lindex [lsearch -all -inline -not [$::core_net getITerms] [$::core_root findITerm X]] 0] getInst]
    [[$inserted findITerm X] getNet] setSigType CLOCK
    lappend ::delay_buffers $inserted
  }
}

proc delay_taps {count} {
  set added {}
  foreach level {south north} {
    set west_tap [$::block findInst clkbuf_h_tap_west_$level]
    lassign [box_um [$west_tap getBBox]] x0 y0 x1 y1
    set towards [expr {$level eq "south" ? "above" : "below"}]
    set west [add_buffer clkbuf_h_delay_west_${level}_$count sg13g2_buf_8 $::west_column $y0 0 $towards]
    lassign [box_um [$west getBBox]] x0 y0 x1 y1
    set east [add_buffer clkbuf_h_delay_east_${level}_$count sg13g2_buf_8 $::east_column \
      [expr {($y0 + $y1) / 2.0}] 1]
    foreach side {west east} inst [list $west $east] {
      set tap_buffer [$::block findInst clkbuf_h_tap_${side}_$level]
      set feed [[$tap_buffer findITerm A] getNet]
      unset_dont_touch [get_cells [$tap_buffer getName]]
      unset_dont_touch [get_nets [$feed getName]]
      [$tap_buffer findITerm A] disconnect
      set net [add_net clknet_h_delay_${side}_${level}_$count]
      drive $inst $feed $net
      [$tap_buffer findITerm A] connect $net
      set_dont_touch [get_cells [$tap_buffer getName]]
      set_dont_touch [get_nets [$feed getName]]
      lappend added $inst
    }
  }
  clear_blockages $added
  global_connect
  foreach inst $added {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
    lappend ::h_buffers $inst
  }
}

# A tap delay stage adds about 0.095 ns. With the slow corner's wires
# estimated as extracted, the core registers sit 1.66 ns after the bare
# partition taps, so up to 24 stages are allowed.
set balance_tolerance 0.05
set core_step 0.0
for {set count 0} {$count < 24} {incr count} {
  set partitions [partition_mean slow]
  set core [mean [register_arrivals slow]]
  set gap [expr {$partitions - $core}]
  puts [format "balance %d: partitions %.3f ns, core registers %.3f ns, gap %.3f ns" $count $partitions $core $gap]
  if {abs($gap) <= $balance_tolerance} break
  if {$gap > 0} {
    set batch [expr {$core_step > 0.0 ? max(1, int(round($gap / $core_step))) : 1}]
    delay_core $count $batch
    estimate_parasitics -placement
    set core_step [expr {([mean [register_arrivals slow]] - $core) / $batch}]
  } else {
    delay_taps $count
    estimate_parasitics -placement
  }
}
set tap_delays [llength [lsearch -all [lmap inst $h_buffers {$inst getName}] clkbuf_h_delay_west_south_*]]
puts "balance: [llength $delay_buffers] delay buffers after the core branch root, $tap_delays in each tap branch"

# SRAM CLOCK PIN
# The tree builder would clock the SRAM apart from the registers. It gets a
# buffer of its own instead, fed from the ungated core tree where the arrival
# comes closest to 0.1 ns ahead of the registers' mean, with a penalty for
# distance. The early clock takes part of the macro's input hold time off the
# paths into it.
proc core_tree_buffers {} {
  set found {}
  set nets [list $::core_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend found $inst
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set sram_target [expr {[mean [register_arrivals slow]] - 0.1}]
set buffer_delay 0.13
set penalty_per_um [expr {0.1 / 500.0}]
set sram_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach iterm $sram_pins {
  set sram [$iterm getInst]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best ""
  set best_cost 1e18
  foreach leaf [core_tree_buffers] {
    if {[llength [[[$leaf findITerm X] getNet] getITerms]] >= 8} continue
    lassign [[$leaf findITerm X] getAvgXY] ok x y
    set error [expr {abs([arrival [$leaf getName]/X slow] + $buffer_delay - $sram_target)}]
    set cost [expr {$error + $penalty_per_um * [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]}]
    if {$cost < $best_cost} {
      set best $leaf
      set best_cost $cost
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "no core tree net with room for [$sram getName]"
  }
  set buffer [odb::dbInst_create $block $sram_master clkbuf_sram]
  set net [add_net clknet_sram]
  drive $buffer [[$best findITerm X] getNet] $net
  $iterm connect $net
  $buffer setLocation [expr {$pin_x - [$sram_master getWidth] / 2}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/A_CLK from %s, target %.3f ns, off by %.3f ns" [$sram getName] \
    [$best getName] $sram_target $best_error]
}
legalize
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# CLOCK TREE FIGURES
# Partition registers are counted as their routed tap arrival plus the
# partition's own insertion delay.
proc report_clock_tree {title} {
  foreach corner {slow fast} {
    set inside [dict get $::part_insertion $corner]
    set taps [tap_arrivals $corner]
    set tap_text [lmap {name tap} $::taps time $taps {format "%s %.3f" $name $time}]
    set tap_spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
    puts [format "%s %s: tap arrival %s ns, spread %.3f ns" $title $corner [join $tap_text ", "] $tap_spread]

    set core [register_arrivals $corner]
    set low [tcl::mathfunc::min {*}$core]
    set high [tcl::mathfunc::max {*}$core]
    puts [format "%s %s: insertion to %d top registers min %.3f max %.3f mean %.3f ns, spread %.3f ns" \
      $title $corner [llength $core] $low $high [mean $core] [expr {$high - $low}]]
    set shortfall [dict get $::tap_routed_shortfall $corner]
    set part_low [expr {[tcl::mathfunc::min {*}$taps] - $shortfall + [dict get $inside min]}]
    set part_high [expr {[tcl::mathfunc::max {*}$taps] - $shortfall + [dict get $inside max]}]
    puts [format "%s %s: insertion to partition registers min %.3f max %.3f mean %.3f ns" \
      $title $corner $part_low $part_high [partition_mean $corner]]
    set view [dict get $::part_view_tree $corner]
    puts [format "%s %s: insertion to partition registers by the views' tree arcs min %.3f max %.3f ns" \
      $title $corner [expr {[tcl::mathfunc::min {*}$taps] + [dict get $view min]}] \
      [expr {[tcl::mathfunc::max {*}$taps] + [dict get $view max]}]]
    puts [format "%s %s: clk domain arrival min %.3f max %.3f ns, skew %.3f ns, means %.3f apart" \
      $title $corner [expr {min($low, $part_low)}] [expr {max($high, $part_high)}] \
      [expr {max($high, $part_high) - min($low, $part_low)}] [expr {[partition_mean $corner] - [mean $core]}]]
    foreach iterm $::sram_pins {
      set pin [[$iterm getInst] getName]/A_CLK
      puts [format "%s %s: SRAM clock pin %s %.3f ns" $title $corner $pin [arrival $pin $corner]]
    }
  }
}
report_clock_tree "tree"

# BUDGETS AGAINST THE TREE
# With the tree built, the port budgets count from the registers' mean
# clock arrival.
set ::clock_tree_built 1
read_constraints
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
# Setup repair aims 0.4 ns above the limit. The routed and extracted top lost
# 0.72 ns against this stage's placement estimate (from +0.04 to -0.68 ns in
# the FFT's second-stage adders), and the route step's timing ECO, which only
# resizes, won back 0.45 ns of it.
set setup_margin 0.4
repair_timing -setup -setup_margin $setup_margin
remove_rebuffer_chains
report_slack "after setup repair"

# PARTITION OUTPUT BUDGET
# u_part3's cout_* may change at the partition's mean register arrival
# (minimum output budget 0.0 ns), but its views carry one clock-to-output arc,
# the late one, so hold repair would take the data as late. While the top
# repairs hold, u_part3's early arcs are derated so that the fastest of them
# lands budget_margin ahead of that mean at both corners. Trial T9 derated to
# the mean itself and left +0.001 ns at fast on sign-off's extraction, so the
# margin covers the difference between the flow's extraction and sign-off's.
set budget_margin 0.05
set budget_derate 1.0
foreach corner {slow fast} variable {PART_LIB_SLOW PART_LIB_FAST} {
  set view [open $::env($variable)]
  set text [read $view]
  close $view
  set earliest ""
  foreach {match values} [regexp -all -inline {pin\("cout_[^"]+"\) \{[^\}]*?related_pin : "clk";[^\}]*?cell_rise\(template_\d+\) \{\s*index_1\("[^"]*"\);\s*values\("([-\d.]+),} $text] {
    if {$earliest eq "" || $values < $earliest} {
      set earliest $values
    }
  }
  if {$earliest eq ""} {
    error "no clk to cout_* arc in $::env($variable)"
  }
  set mean [dict get $part_insertion $corner mean]
  set budget_derate [expr {min($budget_derate, ($mean - $budget_margin) / $earliest)}]
  puts [format "partition output budget %s: earliest clk to cout_* %.3f ns, mean arrival %.3f ns" \
    $corner $earliest $mean]
}
puts [format "partition output budget: u_part3 early cell derate %.3f during hold repair" $budget_derate]
set_timing_derate -early -cell_delay $budget_derate [get_cells u_part3]

repair_timing -hold -hold_margin 0.03
report_slack "after hold repair"

# LEGALIZATION
# Legalizing moves repair buffers, so a second round of repair follows it.
detailed_placement
estimate_parasitics -placement
report_slack "legalized"
repair_timing -setup -setup_margin $setup_margin
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.03
set_timing_derate -early -cell_delay 0.95 [get_cells u_part3]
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

# H ROUTING LAYERS
# The global router holds every clock net that feeds no register clock pin
# to the clock layer range. That covers the H from the port to the tap
# buffers, and the inner nets of the core and hclk trees too, while each tap
# net, a few microns to the partition's Metal5 pin, counts as a leaf. The
# range is stored in the block, and a later set_routing_layers -clock
# replaces it.
set tech [[ord::get_db] getTech]
$block setMinLayerForClock [[$tech findLayer Metal5] getRoutingLevel]
$block setMaxLayerForClock [[$tech findLayer TopMetal1] getRoutingLevel]

write_db $::env(OUTPUT_DB)

# PICTURE
# Logic cells and supply nets are hidden, so the H, the trees and the repair
# buffers stand out. Needs QT_QPA_PLATFORM=offscreen without a display.
save_image -resolution 1.0 -display_option {Instances/StdCells/Sequential false} \
  -display_option {Instances/StdCells/Combinational false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file rootname $::env(OUTPUT_DB)].png
