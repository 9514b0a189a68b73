source flow/part/setup.tcl
read_lefs
read_libraries {slow fast}
read_verilog $part_dir/1_synth.v
link_design caf_part
read_flow_constraints
set_parasitics

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ABC's buffers go, so repair buffers only where placement needs them.
remove_buffers

# OUTLINE
# The die is the partition outline. Rows stop one row short of the north and
# south edges and a few sites short of the east edge, where the pins are.
set site_width 0.48
set row_height 3.78
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $part_width $part_height] \
  -core_area [list 0.96 $row_height [expr {$part_width - 2.88}] [expr {$part_height - $row_height}]]

# Metal1 to Metal5 on the cells' own grid, TopMetal1 on its pitch for the straps.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal Metal2-Metal5

# MACROS
proc macro_of {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no macro $pattern"
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc place_at {inst x y orientation} {
  set x [snap $x $::site_width]
  set y [snap $y $::row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / $::dbu}]
}

proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / $::dbu}]
}

# The history lies along the south edge with its pins facing north into the
# lane band. The A buffer and power cells form a second row above the lanes
# with their pins facing down, the power cells to the west, so the band is
# fed from both sides. Control, sorter and merge take the rest, up to the
# inner edge.
set halo 5.0
set lane_band 128.0
set history [macro_of RM_IHPSG13_1P_256x64*]
set a_buffer [macro_of RM_IHPSG13_1P_256x16*]
set power_cells [macro_of RM_IHPSG13_1P_256x32*]

set west_x [expr {$row_height}]
place_at $history $west_x $row_height MX
set band_y0 [expr {$row_height + [macro_height $history]}]
set second_row_y [expr {$band_y0 + $lane_band}]
place_at $power_cells $west_x $second_row_y R0
set gap 40.0
place_at $a_buffer [expr {$west_x + [macro_width $power_cells] + $gap}] $second_row_y R0

# Halos as hard placement blockages.
foreach inst [list $history $a_buffer $power_cells] {
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# Every pin is on the inner (east) edge. Clock, subband bus, settings and
# part_id sit at mid-height. The candidate link sits at the north-east
# corner, with each cin bit beside its cout bit so that the mirrored
# neighbour's link runs straight across the channel. Scan, reset and test
# pins follow below the link.
set pin_pitch 0.84
proc place_column {names layer y_start step} {
  set y $y_start
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $::part_width [snap $y 0.42]] \
      -pin_size {0.6 0.2} -force_to_die_boundary
    set y [expr {$y + $step}]
  }
  return $y
}

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set middle [expr {$part_height / 2.0}]
place_pin -pin_name clk -layer Metal5 -location [list $part_width [snap $middle 0.42]] \
  -pin_size {1.6 1.6} -force_to_die_boundary
set above [list sb_valid {*}[bits sb_sub 2] {*}[bits sb_index 5] sb_bank sb_acc sb_first sb_last \
  {*}[bits sb_a 16]]
set below [list {*}[bits part_id 2] {*}[bits cfg_lag_start 8] {*}[bits cfg_lag_stride 8] \
  {*}[bits cfg_mask 4] {*}[bits sb_b 16]]
place_column $above Metal3 [expr {$middle + 3.0}] $pin_pitch
place_column $below Metal3 [expr {$middle - 3.0}] [expr {-$pin_pitch}]

set link {}
lappend link cin_valid cout_valid
for {set bit 44} {$bit >= 0} {incr bit -1} {
  lappend link "cin_data\[$bit\]" "cout_data\[$bit\]"
}
set y [place_column $link Metal3 [expr {$part_height - 2 * $row_height}] [expr {-$pin_pitch}]]
set test [list rst_n scan_en test_mode {*}[bits scan_in 2] {*}[bits scan_out 2]]
place_column $test Metal3 [expr {$y - 2.0}] [expr {-$pin_pitch}]

# TIES
repair_tie_fanout -max_fanout 8 sg13g2_tielo/L_LO
repair_tie_fanout -max_fanout 8 sg13g2_tiehi/L_HI

# SCAN FLOPS
# Each flop becomes its scan twin under the same name. The scan enable is
# connected now and the scan data input when the chains are stitched after
# global placement. The swap is made before the power grid is built, because
# scan replacement has crashed on this kit once the grid exists.
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
               sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

report_design_area
write_stage 2_floorplan
