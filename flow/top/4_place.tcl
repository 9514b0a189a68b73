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

read_db $::env(INPUT_DB)
read_libraries
# Scan enable is left free, so shift paths are timed too. It changes only
# between shift and capture, where the test protocol allows it one shift
# period to settle. Test mode stays at 0: it only selects the reset pins
# directly, on paths that shift mode times at its own period.
read_sdc constraints/caf_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_max_delay 40.0 -from [get_ports scan_en]
set_parasitics
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# TIE CELLS
set_dont_use $dont_use
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# GLOBAL PLACEMENT
# Rows exist only in the T, and blockages cover the keep-out, the trunk slots
# and the H bar, so the top's cells stay in the north strip and the spine.
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.7}]
global_placement -timing_driven -density $density

# SCAN CHAINS
# Flops are ordered along a serpentine of 40 um bands, west to east and back,
# from the south edge up. The clk flops are cut into two equal chains on bits
# 9:8, the hclk flops form the chain on bit 10.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock port behind the clock gates, buffers and inverters of a flop.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match *gcp* $master]} {
        set input [$driver findITerm CLK]
      } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        set input [$driver findITerm A]
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "no clock port behind [$inst getName]"
}

set band [expr {40 * $dbu}]
set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [clock_port $inst]
  if {![dict exists $domains $clock]} {
    error "scan flop [$inst getName] on clock $clock"
  }
  lassign [centre $inst] x y
  set row [expr {$y / $band}]
  dict lappend domains $clock [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
proc serpentine {entries} {
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {lindex $entry 2}]
}
set clk_flops [serpentine [dict get $domains clk]]
set half [expr {([llength $clk_flops] + 1) / 2}]
set chains [list \
  8 [lrange $clk_flops 0 [expr {$half - 1}]] \
  9 [lrange $clk_flops $half end] \
  10 [serpentine [dict get $domains hclk]]]

# A chain must not end on a synchronizer's first stage, the data or the
# reset synchronizer's.
proc first_stage {inst} {
  set name [$inst getName]
  return [expr {[string match *stage1* $name] || [string match *held1* $name]}]
}

foreach {index chain} $chains {
  for {set last [expr {[llength $chain] - 1}]} {$last > 0 && [first_stage [lindex $chain $last]]} {incr last -1} {}
  if {$last < [llength $chain] - 1} {
    set end [lindex $chain $last]
    set chain [concat [lreplace $chain $last $last] [list $end]]
  }
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $net
  }
  foreach flop $chain {
    [$flop findITerm SCD] connect $net
    set net [[$flop findITerm Q] getNet]
  }

  # The RTL ties scan_out low until the chain is stitched. The tie cell goes
  # only once nothing else uses it.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads [$tied getITerms]
    set driver [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $port connect $net
  puts "chain $index: [llength $chain] flops, ends at [[lindex $chain end] getName]"
}

# CHECKS AFTER GLOBAL PLACEMENT
estimate_parasitics -placement
run_checks {check_constraints check_macros}

# REPAIR AND LEGALIZATION
# Every port gets a buffer of its own.
buffer_ports

# SRAM PINS
# The SRAM pins allow 64 fF of load and 0.6 ns of input slew, which a long
# route breaks (the filter SRAM's A_DOUT[12] drove 68.6 fF at sign-off), and
# design repair adds no buffer at a macro pin. As in the partition, an SRAM
# pin whose net reaches more than 40 um away gets a buffer beside it. The
# partitions' pins are left to design repair.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
    # The clock pin stays on the tree's net: a buffer there made the tree
    # builder skip the whole core net (CTS-0105).
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *CLK [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    set reach 0
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] found other_x other_y
      set reach [expr {max($reach, abs($other_x - $x) + abs($other_y - $y))}]
    }
    if {$reach < 40 * $dbu} continue
    set pin [get_pins [string map {[ \[ ] \]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
    if {[llength $pin] != 1} {
      error "no pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[$iterm isOutputSignal]} {
      set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location $location \
        -buffer_name sram_buffer -net_name sram_net
    } else {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location \
        -buffer_name sram_buffer -net_name sram_net
    }
    incr sram_buffers
  }
}
puts "SRAM pin buffers: $sram_buffers"
repair_design
repair_timing -setup -setup_margin 0.05
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
run_checks {{check_macros 1} check_supplies}

# REPORTS
# Worst setup at the slow corner with ideal clocks and parasitics from the
# placement, against the functional constraints.
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Utilization of the T: the top's cells against the free row area.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set r [$row getBBox]
    set dx [expr {min([$box xMax], [$r xMax]) - max([$box xMin], [$r xMin])}]
    set dy [expr {min([$box yMax], [$r yMax]) - max([$box yMin], [$r yMin])}]
    if {$dx > 0 && $dy > 0} {
      set row_area [expr {$row_area - double($dx) * $dy}]
    }
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "T utilization %.1f%% (%.0f um2 of cells in %.0f um2 of free rows)" \
  [expr {100.0 * $cell_area / $row_area}] [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}]]

write_db $::env(OUTPUT_DB)

# PICTURE
# Needs QT_QPA_PLATFORM=offscreen without a display.
save_image -resolution 1.0 [file rootname $::env(OUTPUT_DB)].png
