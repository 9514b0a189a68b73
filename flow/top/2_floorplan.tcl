source flow/top/platform.tcl
source flow/outline.tcl
set_thread_count $::env(THREADS)

read_views
read_verilog $::env(SYNTH_NETLIST)
link_design caf_top

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

# DIE AND CORE
# The core edge is the partitions' edge margin, rounded down onto the site
# and row grid, since the floorplan snaps the core to whole sites and rows.
set row_height 3.78
set site_width 0.48
set core_x0 [expr {floor($edge_margin / $site_width) * $site_width}]
set core_y0 [expr {floor($edge_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + floor(($die_width - 2.0 * $core_x0) / $site_width) * $site_width}]
set core_y1 [expr {$core_y0 + floor(($die_height - 2.0 * $core_y0) / $row_height) * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PARTITIONS
# Each block's pin edge faces the spine. The north pair sits a plain channel of
# at most 30 um above the south pair, rounded down onto the 0.42 um grid.
set channel [expr {floor($side_channel / 0.42) * 0.42}]
set west_x $core_x0
set east_x [expr {$core_x1 - $part_width}]
set south_y $core_y0
set north_y [expr {$core_y0 + $part_height + $channel}]
set placements [list \
  u_part0 R0   $west_x $south_y \
  u_part1 MX   $west_x $north_y \
  u_part2 R180 $east_x $north_y \
  u_part3 MY   $east_x $south_y]
foreach {name orient x y} $placements {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "partition instance $name not found"
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}
set spine_x0 [expr {$west_x + $part_width}]
set spine_x1 $east_x
set strip_y0 [expr {$north_y + $part_height}]

# FILTER MEMORY
# Against the north core edge with its pins facing south, to the filter logic
# below it. Centred in the west half, east of the input capture.
set sram_inst ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    set sram_inst $inst
  }
}
set sram_width [expr {[[$sram_inst getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$sram_inst getMaster] getHeight] / double($dbu)}]
set sram_x [snap [expr {($core_x0 + $die_width / 2.0 - $sram_width) / 2.0}] $site_width]
set sram_y [expr {floor(($core_y1 - $sram_height) / 0.42) * 0.42}]
$sram_inst setOrient R0
$sram_inst setLocation [dbu $sram_x] [dbu $sram_y]
$sram_inst setPlacementStatus FIRM

# ROWS
# Rows only in the T: the north strip over the full core width and the spine
# above the keep-out, with a gap for the H bar, whose rails could not reach
# the straps. cut_rows then clears the memory and its halo.
set tap_south [expr {$south_y + $part_height / 2.0}]
set tap_north [expr {$north_y + $part_height / 2.0}]
set h_centre_y [expr {($tap_south + $tap_north) / 2.0}]
set h_bar_half 6.0
set keepout_y1 $keepout_side
# The spine's rows start a row above the keep-out. A rail closer to it lies
# below the end of the TopMetal1 straps, which stop short of the keep-out's
# obstruction, and the grid generator then never ends its channel repair.
set spine_row_y0 [snap_up [expr {$keepout_y1 + $row_height}] $core_y0 $row_height]
set strip_row_y0 [snap_up $strip_y0 $core_y0 $row_height]
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set row_index 0
proc add_rows {x0 x1 y0 y1} {
  set count [expr {int(round(($x1 - $x0) / $::site_width))}]
  for {set y $y0} {$y + $::row_height <= $y1 + 1e-6} {set y [expr {$y + $::row_height}]} {
    set parity [expr {int(round(($y - $::core_y0) / $::row_height)) % 2}]
    odb::dbRow_create $::block ROW_$::row_index $::site [dbu $x0] [dbu $y] \
      [expr {$parity ? "MX" : "R0"}] HORIZONTAL $count [dbu $::site_width]
    incr ::row_index
  }
}
set bar_row_y1 [expr {$core_y0 + floor(($h_centre_y - $h_bar_half - $core_y0) / $row_height) * $row_height}]
set bar_row_y0 [snap_up [expr {$h_centre_y + $h_bar_half}] $core_y0 $row_height]
add_rows $spine_x0 $spine_x1 $spine_row_y0 $bar_row_y1
add_rows $spine_x0 $spine_x1 $bar_row_y0 $strip_row_y0
add_rows $core_x0 $core_x1 $strip_row_y0 $core_y1
cut_rows -halo_width_x 10 -halo_width_y 6

# KEEP-OUT
# No cells and no routing below TopMetal2 over the process monitor.
set keepout [list $keepout_x0 0 $keepout_x1 $keepout_y1]
odb::dbBlockage_create $block {*}[lmap value $keepout {dbu $value}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value $keepout {dbu $value}]
}

# CLOCK TRUNK AND H
# The trunk rises in the west slot to the H centre. The H legs run in both
# slots, its bar crosses the spine at the centre height, and its ends reach the
# partitions' taps at mid-height. The slots and the bar stay free of cells.
set slot_top [expr {$tap_north + 20.0}]
odb::dbBlockage_create $block [dbu $spine_x0] 0 [dbu $keepout_x0] [dbu $slot_top]
odb::dbBlockage_create $block [dbu $keepout_x1] 0 [dbu $spine_x1] [dbu $slot_top]
odb::dbBlockage_create $block [dbu $keepout_x0] [dbu [expr {$h_centre_y - $h_bar_half}]] \
  [dbu $keepout_x1] [dbu [expr {$h_centre_y + $h_bar_half}]]

# PINS
# Inputs and outputs follow the data flow along their edges: samples and
# requests on the west edge of the north strip, control, scan, candidates and
# AHB-Lite from the middle of the north edge eastwards, the clock in the west
# trunk slot on the south edge.
proc bus {name} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $name](\\\[(\\d+)\\\])?$" [$bterm getName] -> - index]} {
      lappend bits [list [expr {$index eq "" ? -1 : $index}] [$bterm getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Pins are 0.2 x 0.8 um, 0.16 um2, over the kit's minimum area of 0.144 um2
# on Metal2 and Metal3, which an unread pin with no wire must meet alone
# (at 0.2 x 0.6 um, the eleven unread inputs broke M2.d).
proc place_row {names layer edge start pitch} {
  set position $start
  foreach name $names {
    switch $edge {
      west {
        place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size {0.8 0.2} \
          -force_to_die_boundary
        set position [expr {$position - $pitch}]
      }
      north {
        place_pin -pin_name $name -layer $layer -location [list $position $::die_height] -pin_size {0.2 0.8} \
          -force_to_die_boundary
        set position [expr {$position + $pitch}]
      }
      south {
        place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size {0.2 0.8} \
          -force_to_die_boundary
        set position [expr {$position + $pitch}]
      }
    }
  }
}

set west_pins {}
foreach name {s_axis_tvalid s_axis_tuser s_axis_tdata req_ready req_valid req_data} {
  lappend west_pins {*}[bus $name]
}
place_row $west_pins Metal3 west [expr {$core_y1 - 6.0 * 0.42}] 0.84

set control_start [snap [expr {$sram_x + $sram_width + 40.0}] $site_width]
set candidate_start [snap [expr {$die_width / 2.0}] $site_width]
set ahb_start [snap [expr {$spine_x1 + 40.0}] $site_width]
foreach {start names} [list \
    $control_start {rst_n test_mode scan_en scan_in scan_out} \
    $candidate_start {m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tdata} \
    $ahb_start {hclk hresetn hsel hready htrans hwrite hsize haddr hwdata hreadyout hresp hrdata irq}] {
  set pins {}
  foreach name $names {
    lappend pins {*}[bus $name]
  }
  place_row $pins Metal2 north $start 1.92
}

set clk_x [expr {floor(($spine_x0 + $keepout_x0) / 2.0 / 0.48) * 0.48}]
place_row clk Metal4 south $clk_x 0

# SCAN FLOPS
# Replaced here, because the replacement fails once the grid is built.
# Stitching waits for global placement.
scan_replace
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
}

write_db $::env(OUTPUT_DB)

# REPORT
puts [format "die %.2f x %.2f um, core %.2f %.2f %.2f %.2f" $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1]
foreach {name orient x y} $placements {
  set box [[$block findInst $name] getBBox]
  puts [format "%s %s at (%.2f, %.2f) to (%.2f, %.2f)" $name $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts [format "channels %.2f um, spine %.2f to %.2f (%.2f um), trunk slots %.2f and %.2f um" $channel \
  $spine_x0 $spine_x1 [expr {$spine_x1 - $spine_x0}] [expr {$keepout_x0 - $spine_x0}] [expr {$spine_x1 - $keepout_x1}]]
puts [format "keep-out %.2f to %.2f, height %.2f; H centre (%.2f, %.2f), taps at y %.2f and %.2f" \
  $keepout_x0 $keepout_x1 $keepout_y1 [expr {$die_width / 2.0}] $h_centre_y $tap_south $tap_north]
puts [format "%s R0 at (%.2f, %.2f), %.2f x %.2f" [$sram_inst getName] $sram_x $sram_y $sram_width $sram_height]
puts "rows [llength [$block getRows]], scan flops [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_sdf*]]"
