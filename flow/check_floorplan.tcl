# Usage: openroad -exit -no_init flow/check_floorplan.tcl with env LEVEL (caf_part or
# caf_top), ODB (a placed database) and, at caf_top, PART_ODB (the partition's
# database of the same stage).
# Holds a placed database to the plan's floorplan and scan rules; exits 1 on any miss.

source flow/outline.tcl
read_db $::env(ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set level $::env(LEVEL)
set failures 0
set checks 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc check {ok what} {
  incr ::checks
  if {$ok} {
    puts "ok    $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

proc near {a b {tolerance 0.5}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]

# UTILIZATION
# The plan's figure (Floorplan): the placed standard cells of both levels plus
# the 13 SRAMs, over the top's core area. The outline was fixed at RTL freeze
# for 52%, and the check holds the figure to 52% +/- 2 points (plan,
# Floorplan, gives the reason). Every instance that is not a macro or fill
# (CORE_SPACER) is a cell, as in the level reports. At caf_top each caf_part
# instance counts with the cells and SRAMs of the partition database PART_ODB,
# which must be of the same stage, not with its outline; at caf_part the
# partition's own share of its core is reported only.
set util_target 52.0
set util_min 50.0
set util_max 54.0
proc area_figures {block} {
  set dbu [$block getDefUnits]
  set cells 0.0
  set srams 0.0
  set sram_count 0
  set parts 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq "caf_part"} {
      incr parts
    } elseif {[$master isBlock]} {
      set srams [expr {$srams + $area}]
      incr sram_count
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list $cells $srams $sram_count $parts $core_area]
}
lassign [area_figures $block] cell_area sram_area sram_count part_count core_area
if {$level eq "caf_part"} {
  puts [format "info  partition core %.1f um2, cells %.1f um2, %d SRAMs %.1f um2, %.1f%% of its core" \
    $core_area $cell_area $sram_count $sram_area [expr {100.0 * ($cell_area + $sram_area) / $core_area}]]
} else {
  if {![info exists ::env(PART_ODB)] || ![file readable $::env(PART_ODB)]} {
    check 0 "utilization: no partition database (PART_ODB) to count the partitions' cells"
  } else {
    set part_db [odb::dbDatabase_create]
    odb::read_db $part_db $::env(PART_ODB)
    set part_block [[$part_db getChip] getBlock]
    lassign [area_figures $part_block] part_cells part_srams part_sram_count
    check [expr {[$part_block getName] eq "caf_part"}] "partition database $::env(PART_ODB) holds [$part_block getName]"
    set all_cells [expr {$cell_area + $part_count * $part_cells}]
    set all_srams [expr {$sram_area + $part_count * $part_srams}]
    set all_sram_count [expr {$sram_count + $part_count * $part_sram_count}]
    puts [format "info  top core %.1f um2; top cells %.1f um2; %d partitions of %.1f um2 of cells; %d SRAMs %.1f um2" \
      $core_area $cell_area $part_count $part_cells $all_sram_count $all_srams]
    check [expr {$part_count == 4 && $all_sram_count == 13}] \
      "utilization counts 4 partitions and 13 SRAMs ($part_count and $all_sram_count)"
    set util [expr {100.0 * ($all_cells + $all_srams) / $core_area}]
    check [expr {$util >= $util_min && $util <= $util_max}] \
      [format "utilization %.1f%% (cells of both levels and the SRAMs over the top core), target %.0f%%, within %.0f%% to %.0f%%" \
        $util $util_target $util_min $util_max]
  }
}

# Edge of a block pin: the side of the die its first shape touches.
proc pin_edge {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [um [$box xMin]]
      set y0 [um [$box yMin]]
      set x1 [um [$box xMax]]
      set y1 [um [$box yMax]]
      if {[near $x0 $::die_x0 0.01]} { return west }
      if {[near $x1 $::die_x1 0.01]} { return east }
      if {[near $y0 $::die_y0 0.01]} { return south }
      if {[near $y1 $::die_y1 0.01]} { return north }
      return inside
    }
  }
  return none
}

proc pin_centre {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {[um [$box xMin]] / 2.0 + [um [$box xMax]] / 2.0}] \
                   [expr {[um [$box yMin]] / 2.0 + [um [$box yMax]] / 2.0}]]
    }
  }
  return {}
}

proc pins_on_edge {pattern edge} {
  set count 0
  set wrong {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr count
    if {[pin_edge $bterm] ne $edge} {
      lappend wrong [$bterm getName]
    }
  }
  check [expr {$count > 0 && [llength $wrong] == 0}] \
    "pins $pattern on the $edge edge ($count pins[expr {[llength $wrong] ? ", off: [lrange $wrong 0 4]" : ""}])"
}

# Highest routing layer that any signal pin uses.
proc pin_layers_within {top_layer} {
  set top [[$::tech findLayer $top_layer] getRoutingLevel]
  set wrong {}
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top} {
          lappend wrong [$bterm getName]
        }
      }
    }
  }
  check [expr {[llength $wrong] == 0}] "signal pins on $top_layer or below"
}

proc macros_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc bounds {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# SCAN CHAINS
# Follows each chain from scan_in[k] through the scan flops' SI and Q pins to
# scan_out[k], and checks that every flop is on exactly one chain of one clock.
proc flop_clock_net {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [clock_root [$iterm getNet]]
}

# Root of a clock net: the port behind any clock gates, buffers and inverters.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *gcp* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set input [$inst findITerm A]
    } else {
      return [$net getName]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
  }
  return [$net getName]
}

# Follows a net through the buffers and inverters that repair put on it, to
# the net that reaches the next scan input or port (breadth first).
proc through_buffers {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0 && [dict size $seen] < 256} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    if {$current ne $net && [llength [$current getBTerms]] > 0} {
      return $current
    }
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $current
      }
    }
    foreach iterm [$current getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match sg13g2_buf* $master] || \
          [string match sg13g2_inv* $master] || [string match sg13g2_dlygate* $master])} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $net
}

proc check_chains {chains} {
  set scan_flops {}
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      dict set scan_flops [$inst getName] 0
    }
  }
  set plain 0
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
      incr plain
    }
  }
  check [expr {$plain == 0}] "every flop is a scan flop ($plain plain flops)"
  foreach chain $chains {
    set bterm [$::block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      check 0 "scan_in\[$chain\] exists"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set ok 1
    set domains {}
    while {1} {
      set net [through_buffers $net]
      set next ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next [$iterm getInst]
          break
        }
      }
      if {$next eq ""} break
      incr length
      if {![dict exists $scan_flops [$next getName]] || [dict get $scan_flops [$next getName]]} {
        set ok 0
        break
      }
      dict set scan_flops [$next getName] 1
      dict set domains [flop_clock_net $next] 1
      set q [$next findITerm Q]
      if {$q eq "NULL" || [$q getNet] eq "NULL"} {
        set ok 0
        break
      }
      set net [$q getNet]
    }
    set ends_at_port 0
    foreach bterm_out [[through_buffers $net] getBTerms] {
      if {[$bterm_out getName] eq "scan_out\[$chain\]"} {
        set ends_at_port 1
      }
    }
    check [expr {$ok && $ends_at_port && $length > 0}] "chain $chain runs from scan_in to scan_out ($length flops)"
    check [expr {[dict size $domains] == 1}] "chain $chain stays in one clock domain ([dict keys $domains])"
  }
  set missing 0
  dict for {name used} $scan_flops {
    if {!$used} {
      incr missing
    }
  }
  check [expr {$missing == 0}] "every scan flop is on a chain ($missing left out)"
}

if {$level eq "caf_part"} {
  # PARTITION OUTLINE AND PINS
  check [expr {[near $width $part_width] && [near $height $part_height]}] \
    [format "outline %.2f x %.2f um as the plan derives (%.2f x %.2f)" $width $height $part_width $part_height]
  pins_on_edge * east
  pin_layers_within Metal5
  foreach pattern {clk sb_* part_id*} {
    set wrong 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      set y [lindex [pin_centre $bterm] 1]
      if {abs($y - ($die_y0 + $height / 2.0)) > $height / 4.0} {
        incr wrong
      }
    }
    check [expr {$wrong == 0}] "pins $pattern near mid-height"
  }
  set wrong 0
  foreach bterm [$block getBTerms] {
    if {![string match c*_* [$bterm getName]]} continue
    if {![string match cin_* [$bterm getName]] && ![string match cout_* [$bterm getName]]} continue
    if {[lindex [pin_centre $bterm] 1] < $die_y0 + 0.75 * $height} {
      incr wrong
    }
  }
  check [expr {$wrong == 0}] "candidate link pins in the north-east corner"

  # PARTITION MACROS
  set history [macros_of RM_IHPSG13_1P_256x64*]
  check [expr {[llength $history] == 1}] "one history macro"
  foreach inst $history {
    lassign [bounds $inst] x0 y0 x1 y1
    check [expr {$y0 - $die_y0 < 20.0}] [format "history macro along the south edge (y %.2f)" $y0]
    check [expr {[$inst getOrient] eq "MX"}] "history macro pins face north (orientation [$inst getOrient])"
    set history_top $y1
  }
  foreach pattern {RM_IHPSG13_1P_256x16* RM_IHPSG13_1P_256x32*} {
    set found [macros_of $pattern]
    check [expr {[llength $found] == 1}] "one macro $pattern"
    foreach inst $found {
      lassign [bounds $inst] x0 y0 x1 y1
      check [expr {[info exists history_top] && $y0 > $history_top}] "$pattern above the lane band"
      check [expr {[$inst getOrient] eq "R0"}] "$pattern pins face down (orientation [$inst getOrient])"
    }
  }
  check_chains {0 1}
} else {
  # DIE, KEEP-OUT, SPINE
  check [expr {abs($width / $height - 4.0 / 3.0) < 0.005}] [format "die %.2f x %.2f um is 4:3" $width $height]
  set side [expr {$width / 6.0}]
  set k_x0 [expr {$die_x0 + ($width - $side) / 2.0}]
  set k_x1 [expr {$k_x0 + $side}]
  set k_y1 [expr {$die_y0 + $side}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box xMin]] <= $k_x0 + 0.01 && [um [$box xMax]] >= $k_x1 - 0.01 && \
        [um [$box yMin]] <= $die_y0 + 0.01 && [um [$box yMax]] >= $k_y1 - 0.01} {
      set covered 1
    }
  }
  check $covered "placement blockage covers the keep-out"
  set blocked_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[um [$box xMin]] <= $k_x0 + 0.01 && [um [$box xMax]] >= $k_x1 - 0.01 && \
        [um [$box yMin]] <= $die_y0 + 0.01 && [um [$box yMax]] >= $k_y1 - 0.01} {
      lappend blocked_layers [[$box getTechLayer] getName]
    }
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    check [expr {$layer in $blocked_layers}] "routing blockage on $layer over the keep-out"
  }
  set intruders {}
  foreach inst [$block getInsts] {
    lassign [bounds $inst] x0 y0 x1 y1
    if {$x1 > $k_x0 && $x0 < $k_x1 && $y0 < $k_y1} {
      lappend intruders [$inst getName]
    }
  }
  check [expr {[llength $intruders] == 0}] "no instance inside the keep-out ([lrange $intruders 0 3])"
  set intruding_pins {}
  foreach bterm [$block getBTerms] {
    set centre [pin_centre $bterm]
    if {[llength $centre] && [lindex $centre 0] > $k_x0 && [lindex $centre 0] < $k_x1 && [lindex $centre 1] < $k_y1} {
      lappend intruding_pins [$bterm getName]
    }
  }
  check [expr {[llength $intruding_pins] == 0}] "no pin inside the keep-out"

  # PARTITIONS
  set expected {u_part0 R0 south west u_part1 MX north west u_part2 R180 north east u_part3 MY south east}
  foreach {name orient vertical horizontal} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      check 0 "$name placed"
      continue
    }
    lassign [bounds $inst] x0 y0 x1 y1
    dict set part $name [list $x0 $y0 $x1 $y1]
    check [expr {[$inst getOrient] eq $orient}] "$name orientation [$inst getOrient], plan $orient"
    # The whole block lies on its side of the spine, and its centre in its
    # quadrant, since the north strip pushes the northern pair up.
    set centre_y [expr {($y0 + $y1) / 2.0}]
    set in_quadrant [expr {($horizontal eq "west" ? $x1 <= $die_x0 + $width / 2.0 : $x0 >= $die_x0 + $width / 2.0) && \
                           ($vertical eq "south" ? $centre_y < $die_y0 + $height / 2.0 : $centre_y > $die_y0 + $height / 2.0)}]
    check $in_quadrant "$name in the $vertical-$horizontal quadrant"
  }
  if {[dict size $part] == 4} {
    set west_channel [expr {[lindex [dict get $part u_part1] 1] - [lindex [dict get $part u_part0] 3]}]
    set east_channel [expr {[lindex [dict get $part u_part2] 1] - [lindex [dict get $part u_part3] 3]}]
    check [expr {$west_channel > 0 && $west_channel <= 30.0}] [format "west channel %.2f um, at most 30" $west_channel]
    check [expr {$east_channel > 0 && $east_channel <= 30.0}] [format "east channel %.2f um, at most 30" $east_channel]
    set west_slot [expr {$k_x0 - [lindex [dict get $part u_part0] 2]}]
    set east_slot [expr {[lindex [dict get $part u_part3] 0] - $k_x1}]
    check [expr {$west_slot >= 25.0 && $east_slot >= 25.0}] \
      [format "trunk slots %.2f and %.2f um, at least 25" $west_slot $east_slot]
    set spine [expr {[lindex [dict get $part u_part2] 0] - [lindex [dict get $part u_part1] 2]}]
    check [expr {$spine >= $side + 50.0 - 0.01}] [format "spine %.2f um, at least W/6 + 50 = %.2f" $spine [expr {$side + 50.0}]]
  }

  # TOP PINS
  foreach pattern {s_axis_* req_*} {
    pins_on_edge $pattern west
  }
  foreach pattern {m_axis_* hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq hclk rst_n hresetn scan_* test_mode} {
    pins_on_edge $pattern north
  }
  pins_on_edge clk south
  set clk_pin [$block findBTerm clk]
  if {$clk_pin ne "NULL" && [dict exists $part u_part0]} {
    set x [lindex [pin_centre $clk_pin] 0]
    check [expr {$x > [lindex [dict get $part u_part0] 2] && $x < $k_x0}] \
      [format "clk pin at x %.2f in the trunk slot west of the keep-out" $x]
  }
  pin_layers_within Metal5

  # FILTER MEMORY
  set filter [macros_of RM_IHPSG13_1P_64x64*]
  check [expr {[llength $filter] == 1}] "one filter history macro"
  foreach inst $filter {
    lassign [bounds $inst] x0 y0 x1 y1
    check [expr {$y0 > $die_y0 + $height - $north_strip - 40.0 && $x1 <= $die_x0 + $width / 2.0}] \
      "filter macro in the west half of the north strip"
  }
  if {![info exists ::env(NO_CHAINS)]} {
    check_chains {8 9 10}
  }
}

puts "$checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
