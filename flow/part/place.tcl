source flow/part/setup.tcl
source flow/part/check.tcl
read_db $part_dir/3_pdn.odb
read_libraries {slow fast}
read_flow_constraints
set_parasitics
set block [ord::get_db_block]

# GLOBAL PLACEMENT
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.65}]
global_placement -timing_driven -routability_driven -density $density

# SCAN CHAINS
# Flops are ordered along a serpentine of 40 um bands, west to east and back,
# from the south edge up, and the order is cut into two equal chains. All
# flops are in the clk domain, the lane, history, list and upstream gates
# included.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set band [expr {40 * [$block getDefUnits]}]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [centre $inst] x y
  set row [expr {$y / $band}]
  lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}]
set half [expr {([llength $flops] + 1) / 2}]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

# A chain must not end on a synchronizer's first stage.
proc chain_end_ok {chain} {
  return [expr {![string match *stage1* [[lindex $chain end] getName]]}]
}

set scan_enable [$block findNet scan_en]
for {set index 0} {$index < 2} {incr index} {
  set chain [lindex $chains $index]
  if {![chain_end_ok $chain]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $net
  }
  foreach flop $chain {
    [$flop findITerm SCD] connect $net
    set net [[$flop findITerm Q] getNet]
  }

  # The RTL ties scan_out low until the chain is stitched.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  foreach iterm [$tied getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy $inst
      break
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  $port connect $net
  puts "chain $index: [llength $chain] flops, ends at [[lindex $chain end] getName]"
}

# CHECKS AFTER GLOBAL PLACEMENT
estimate_parasitics -placement
run_checks {check_constraints check_macros}

# REPAIR AND LEGALIZATION
# Every port gets a buffer of its own, so the block's pins see one known
# cell on each side.
buffer_ports

# SRAM PINS
# The SRAM pins allow 64 fF of load and 0.6 ns of input slew, which a long
# route breaks, and design repair adds no buffer at a macro pin. A pin whose
# net reaches more than 40 um away gets a buffer beside it.
set dbu [$block getDefUnits]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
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

# RESET TREE
# Design repair builds the reset's fanout tree from the smallest buffer, and
# timing repair leaves recovery paths alone, so the tree's buffers are made
# larger once it is built.
repair_design
set reset_buffers 0
set nets [list [[$block findBTerm rst_n] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
        replace_cell [get_cells [$inst getName]] sg13g2_buf_4
        incr reset_buffers
      }
      lappend next [[$inst findITerm X] getNet]
    }
  }
  set nets $next
}
puts "reset tree buffers made larger: $reset_buffers"
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
run_checks {{check_macros 1} check_supplies}

# REPORTS
# Worst setup at the slow corner with ideal clocks and parasitics from the
# placement, against the functional constraints.
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage 4_place

# PICTURE
# Needs QT_QPA_PLATFORM=offscreen without a display.
save_image -resolution 1.0 $part_dir/4_place.png
