source flow/top/platform.tcl
source flow/outline.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set partitions {}
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "caf_part"} {
    lappend partitions [$inst getName]
  } elseif {$master eq $sram} {
    lappend memories $inst
  }
}

# H-TREE TRACKS
# Straps stay out of the clock trunk slots on TopMetal1 and out of the H bar
# on Metal5. Temporary obstructions steer the grid, and are removed after it.
set partition_box [[$block findInst u_part0] getBBox]
set spine_x0 [um [$partition_box xMax]]
set spine_x1 [um [[[$block findInst u_part3] getBBox] xMin]]
set tap_south [expr {[um [$partition_box yMin]] + [um [$partition_box getDY]] / 2.0}]
set north_box [[$block findInst u_part1] getBBox]
set tap_north [expr {[um [$north_box yMin]] + [um [$north_box getDY]] / 2.0}]
set strip_y0 [um [$north_box yMax]]
set h_centre_y [expr {($tap_south + $tap_north) / 2.0}]
set slot_top [expr {$tap_north + 20.0}]
set die_x1 [um [[$block getDieArea] xMax]]
set temporary [list \
  TopMetal1 $spine_x0 0 $keepout_x0 $slot_top \
  TopMetal1 $keepout_x1 0 $spine_x1 $slot_top \
  Metal5 $spine_x0 [expr {$h_centre_y - 6.0}] $spine_x1 [expr {$h_centre_y + 6.0}]]

# OUTSIDE THE T
# The top's own straps and rails stay in the north strip and the spine. West
# and east of the spine, below the strip, only TopMetal2 crosses the
# partitions and the channels between them, because the blocks' TopMetal1
# supply pins are joined from TopMetal2 alone.
foreach {x0 x1} [list 0 $spine_x0 $spine_x1 $die_x1] {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    lappend temporary $layer $x0 0 $x1 $strip_y0
  }
}
set lanes {}
foreach {layer x0 y0 x1 y1} $temporary {
  lappend lanes [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

# TOP GRID
# Metal1 rails on the rows of the north strip and the spine, joined to the
# upright TopMetal1 straps, since Metal5 runs parallel to the rails. TopMetal2
# runs over the whole die and lands on the partitions' supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 8.0 -spacing 6.0 -pitch 60.0 -offset 14.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# The Metal5 straps form a grid of their own: in one grid with the rails,
# the generator takes the rails between two parallel straps for unconnected.
# The top grid's via stacks from the rails to TopMetal1 leave a Metal5 pad
# (0.62 um high) and a TopVia1 row on every rail under a TopMetal1 strap, so
# each Metal5 strap lies midway between two rails (rows are 3.78 um high from
# the core's edge at 7.56 um): 2.2 um wide, 1.58 um apart, centres 3.78 um
# apart, at a pitch of twelve rows. The pads then stay 0.48 um clear of every
# strap. On a rail a strap of the other net shorted to the pads, and one of
# its own net put its TopVia1 array over the stack's TopVia1 row (994 TV1.a
# and 46 TV1.b errors).
define_pdn_grid -name top_metal5 -voltage_domains CORE
add_pdn_stripe -grid top_metal5 -layer Metal5 -width 2.2 -spacing 1.58 -pitch 45.36 -offset 9.45
add_pdn_stripe -grid top_metal5 -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid top_metal5 -layers {Metal5 TopMetal1}

# PARTITIONS
# Each block brings its grid up to TopMetal1 supply pins; TopMetal2 lands on them.
define_pdn_grid -name partitions -macro -instances $partitions -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# FILTER MEMORY
# The macro's VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5
# straps cross them, and one VDD strap lies inside the VDDARRAY! band, whose
# height is taken from the placed pin.
set strap_width 2.0
set strap_pitch 17.0
set strap_spacing 5.5
foreach inst $memories {
  set inst_box [$inst getBBox]
  set band [[$inst findITerm VDDARRAY!] getBBox]
  set band_y0 [um [$band yMin]]
  set band_y1 [um [$band yMax]]
  set band_centre [expr {($band_y0 + $band_y1) / 2.0 - [um [$inst_box yMin]]}]
  set steps [expr {floor(($band_centre - $strap_width / 2.0) / $strap_pitch)}]
  set offset [expr {round(($band_centre - $strap_width / 2.0 - $steps * $strap_pitch) / 0.005) * 0.005}]
  puts [format "%s VDDARRAY! band %.3f to %.3f um, Metal5 VDD strap at %.3f to %.3f" [$inst getName] \
    $band_y0 $band_y1 [expr {[um [$inst_box yMin]] + $offset + $steps * $strap_pitch}] \
    [expr {[um [$inst_box yMin]] + $offset + $steps * $strap_pitch + $strap_width}]]
  define_pdn_grid -name memory_[$inst getId] -macro -instances [$inst getName] -halo {4 4 4 4} -grid_over_boundary
  add_pdn_stripe -grid memory_[$inst getId] -layer Metal5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $offset
  add_pdn_connect -grid memory_[$inst getId] -layers {Metal4 Metal5}
  add_pdn_connect -grid memory_[$inst getId] -layers {Metal5 TopMetal1}
}

pdngen

foreach lane $lanes {
  odb::dbObstruction_destroy $lane
}

# CHECKS
# Every supply pin on a net, and each net one connected grid.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  set shapes [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      dict incr shapes [expr {[$wire isVia] ? "via" : [[$wire getTechLayer] getName]}]
    }
  }
  puts "$net shapes: $shapes"
}
puts "supply pins without a net: [llength $loose] [lrange $loose 0 9]"

# Over the partitions the top has only TopMetal2 and its vias onto the blocks'
# TopMetal1 pins; over the keep-out only TopMetal2.
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}
set top_level [[$tech findLayer TopMetal2] getRoutingLevel]
set keepout_box [lmap value [list $keepout_x0 0 $keepout_x1 $keepout_side] {expr {round($value * $dbu)}}]
set crossings {}
set landings [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$wire getTechLayer] getRoutingLevel]
      }
      if {$level >= $top_level} continue
      if {[overlaps $wire {*}$keepout_box]} {
        lappend crossings "$net keep-out"
      }
      foreach name $partitions {
        set part [[$block findInst $name] getBBox]
        if {![overlaps $wire [$part xMin] [$part yMin] [$part xMax] [$part yMax]]} continue
        if {[$wire isVia] && $level == $top_level - 1} {
          dict incr landings "$name $net"
        } else {
          lappend crossings "$net $name"
        }
      }
    }
  }
}
puts "TopMetal2 landings on the partitions: $landings"

# Metal5 of VDD and of VSS, straps and via-stack pads alike, at least the
# layer's minimum spacing apart, so that no grid puts a pad of one supply on
# a strap of the other.
set metal5 [$tech findLayer Metal5]
set metal5_space [$metal5 getSpacing]
set metal5_boxes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $metal5} {
        lappend metal5_boxes [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax] $net]
      }
    }
  }
}
set metal5_boxes [lsort -integer -index 0 $metal5_boxes]
set supply_clashes {}
set open_boxes {}
foreach box $metal5_boxes {
  lassign $box y0 y1 x0 x1 net
  set still {}
  foreach other $open_boxes {
    lassign $other oy0 oy1 ox0 ox1 onet
    if {$oy1 + $metal5_space <= $y0} continue
    lappend still $other
    if {$onet ne $net && $ox0 < $x1 + $metal5_space && $x0 < $ox1 + $metal5_space} {
      lappend supply_clashes [format "%s (%.3f %.3f) near %s (%.3f %.3f)" $net [um $x0] [um $y0] $onet [um $ox0] [um $oy0]]
    }
  }
  lappend still $box
  set open_boxes $still
}
puts "Metal5 supply shapes closer than [um $metal5_space] um to the other supply: [llength $supply_clashes] [lrange $supply_clashes 0 4]"

# No two supply vias of one cut layer overlap: where two grids' via arrays
# meet, their cuts merge and break the cut width and spacing rules.
set via_boxes [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
      set cut_layer ""
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "CUT"} {
          set cut_layer [[$box getTechLayer] getName]
        }
      }
      dict lappend via_boxes $cut_layer [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax] $net]
    }
  }
}
set via_clashes {}
dict for {cut_layer boxes} $via_boxes {
  set open_boxes {}
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box y0 y1 x0 x1 net
    set still {}
    foreach other $open_boxes {
      lassign $other oy0 oy1 ox0 ox1 onet
      if {$oy1 <= $y0} continue
      lappend still $other
      if {$ox0 < $x1 && $x0 < $ox1} {
        lappend via_clashes [format "%s %s (%.3f %.3f) over %s (%.3f %.3f)" $cut_layer $net [um $x0] [um $y0] \
          $onet [um $ox0] [um $oy0]]
      }
    }
    lappend still $box
    set open_boxes $still
  }
}
puts "supply vias of one cut layer that overlap: [llength $via_clashes] [lrange $via_clashes 0 4]"
puts "top shapes below TopMetal2 over the partitions or the keep-out: [llength $crossings] [lrange [lsort -unique $crossings] 0 9]"
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
if {[llength $loose]} {
  error "[llength $loose] supply pins are not connected"
}
if {[llength $via_clashes]} {
  error "[llength $via_clashes] supply vias overlap another of their cut layer"
}
if {[llength $supply_clashes]} {
  error "[llength $supply_clashes] Metal5 shapes of one supply within spacing of the other"
}
if {[llength $crossings]} {
  error "[llength $crossings] top supply shapes below TopMetal2 over the partitions or the keep-out"
}
foreach name $partitions {
  foreach net {VDD VSS} {
    if {![dict exists $landings "$name $net"]} {
      error "$net does not reach $name"
    }
  }
}
