source flow/part/setup.tcl
source flow/part/check.tcl
set step $::env(ROUTE_STEP)
set source [dict get {global 5_cts detail 6_groute} $step]
read_db $part_dir/$source.odb
read_libraries {slow fast}
# The constraints measure the port budgets from the built tree.
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_dont_use $dont_use

# PARASITICS
# Per-layer RC for estimates from the global route.
set_parasitics
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.0E-3
}
set_layer_rc -via TopVia1 -resistance 0.4E-3

# LAYERS
# Metal2 and Metal3 are kept lighter, because a crowded Metal2 slows
# detailed routing most. Metal4 and Metal5 keep their full capacity: with
# 0.15 on them the merge logic in the north-east corner overflowed 470
# edges, and without it none.
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5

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

# The router writes the congestion report only where edges overflow.
proc overflowed {report} {
  return [expr {[file exists $report] && [file size $report] > 0}]
}

# Wires from the detailed route can still break the antenna ratio. Fill
# makes way for the diodes, and the touched nets are routed again.
proc route_antennas {} {
  for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $::part_dir/6_route_drc.rpt -verbose 1
    puts "antenna round $round: [detailed_route_num_drvs] routing violations"
  }
  return [check_antennas]
}

proc cell_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Legalizes the cells that are new or resized since cells_before, with every
# other cell held, and drops the wires of every net on a cell that changed.
proc legalize_changed {cells_before} {
  set unchanged {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  set cells_after [cell_state]
  set changed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $changed
}

# Drivers of the pins that the checks report over a capacitance or slew
# limit, at either corner. A slew miss at an input pin counts against the
# driver of its net.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pins [get_pins -quiet $pin_name]
    if {![llength $pins]} {
      puts "  $pin_name: a port, left as it is"
      continue
    }
    set net [[sta::sta_to_db_pin $pins] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      puts "  $pin_name: its net has no cell driver, left as it is"
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[$net getSigType] eq "CLOCK" || [$driver isDoNotTouch]} {
      puts "  $pin_name: on a clock net or a held cell ([$driver getName]), left as it is"
      continue
    }
    if {$driver ni $drivers} {
      lappend drivers $driver
    }
  }
  return $drivers
}

# The next larger cell of the same function: sg13g2_buf_1 to sg13g2_buf_2.
proc next_size {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> family size]} {
    return ""
  }
  set best ""
  set best_size 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $family](\\d+)\$" [$candidate getName] -> other] &&
          $other > $size && $other < $best_size && [$candidate getName] ni $::dont_use} {
        set best $candidate
        set best_size $other
      }
    }
  }
  return $best
}

# Endpoints that repair_timing leaves under the hold margin (RSZ-0064) get a
# delay cell in front of their pin, where setup has room for it. The paths
# are read out before any edit, since an edit frees them.
proc delay_hold_misses {margin setup_room} {
  set misses [dict create]
  foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100 \
        -endpoint_path_count 1 -slack_max $margin] {
      set name [get_full_name [get_property $path_end endpoint]]
      if {![dict exists $misses $name]} {
        dict set misses $name [list $corner [get_property $path_end slack]]
      }
    }
  }
  set added 0
  set dbu [[ord::get_db_block] getDefUnits]
  dict for {name miss} $misses {
    lassign $miss corner slack
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    set text [format "%s: hold %.3f ns at %s, setup %.3f ns" $name $slack $corner $setup]
    if {$setup < $setup_room} {
      puts "  $text, left"
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name hold_delay -net_name hold_delay_net
    incr added
    puts "  $text, delay cell added"
  }
  return $added
}

if {$step eq "global"} {
  # PORT DIODES
  # The abstract carries no antenna values, so the top's wires to the pins
  # are unseen here. A diode beside each input pin protects the gates that
  # the pin feeds.
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set core [$block getCoreArea]
  set diodes 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set diode [odb::dbInst_create $block $diode_master "port_diode_[incr diodes]"]
    [$diode findITerm A] connect $net
    lassign [$bterm getFirstPinLocation] ok pin_x pin_y
    $diode setLocation [expr {[$core xMax] - [$diode_master getWidth]}] $pin_y
    $diode setPlacementStatus PLACED
  }
  puts "port diodes: $diodes"
  detailed_placement
  global_connect

  # GLOBAL ROUTE
  # Congestion stops no run here, so the picture and the overflow can be read.
  set congestion $part_dir/6_groute_congestion.rpt
  file delete $congestion
  global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $congestion
  estimate_parasitics -global_routing
  report_slack "global route"

  # REPAIR
  # Wire loads from the route break slews on the merge logic's select nets,
  # so repair_design runs ahead of timing repair. The route follows
  # incrementally.
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0.05 -verbose
  repair_timing -hold -hold_margin 0.03 -verbose
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion
  estimate_parasitics -global_routing
  report_slack "after repair"

  # ANTENNAS
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  check_antennas
  global_connect
  estimate_parasitics -global_routing
  report_slack "after antenna repair"

  # FILL
  # Fill only, without decap cells, placed ahead of detailed routing.
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  run_checks {{check_macros 1} check_supplies}

  # REPORTS
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded -digits 3
    report_checks -path_delay min -corner $corner -group_path_count 3 -digits 3
  }
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  # A route that overflows is kept under another name, so detailed routing
  # never starts from it.
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -resolution 1.0 $part_dir/6_groute_congestion.png
  if {[overflowed $congestion]} {
    write_stage 6_groute_overflow
    error "global route overflows, see $congestion"
  }
  write_stage 6_groute
}

if {$step eq "detail"} {
  # DETAILED ROUTE
  detailed_route -output_drc $part_dir/6_route_drc.rpt -verbose 1
  puts "detailed route: [detailed_route_num_drvs] violations"
  route_antennas

  # EXTRACTION
  write_db $part_dir/6_route_unrepaired.odb
  set ::env(EXTRACT_DB) $part_dir/6_route_unrepaired.odb
  set ::env(EXTRACT_OUT) $part_dir/6_route_unrepaired
  exec openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
  read_spef -corner slow $part_dir/6_route_unrepaired_slow.spef
  read_spef -corner fast $part_dir/6_route_unrepaired_fast.spef
  report_slack "routed"

  # TIMING ECO
  # Setup and hold repair on the extracted wires, in the routing session,
  # because a detailed route read back from the database stops the router
  # with false non-orthogonal wires (DRT-1010). The resizer drops the wires of
  # the nets it changes. Only new and resized cells may move, and a cell that
  # moved loses its nets' wires too.
  remove_fillers
  set cells_before [cell_state]
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.05 -verbose
  repair_timing -hold -hold_margin 0.03 -verbose
  set changed [legalize_changed $cells_before]
  puts "timing eco: $changed cells new, resized or moved"
  global_route -end_incremental -allow_congestion
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $part_dir/6_route_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [route_antennas]
  puts "detailed route: $violations routing and $antennas antenna violations"

  # ECO ROUNDS
  # Repair runs on estimated wires. Once the wires are extracted, a driver
  # can still be over its capacitance or slew limit (a buffer on a 700 um
  # wire to an SRAM data pin had 311 fF against 300 at the slow corner).
  # Each such driver is upsized within its family, only it moves, and its
  # nets are routed again. Drivers are judged on a slow-corner file with the
  # wires 1/0.9 heavier, so that each ends within 90% of its limits and the
  # flow's extraction and sign-off's cannot fall on either side of one. An
  # upsized register launches earlier (one ahead of an SRAM data pin broke
  # hold by 0.14 ns), so each round repairs hold as well. Hold is repaired to
  # 0.08 ns, since a hold buffer estimated at +0.037 ns read -0.104 ns once
  # routed and extracted.
  #
  # Setup is repaired in each round too, by sizing and pin swaps only. In C4
  # the timing ECO's fanout repair put two sg13g2_buf_1 on a_sample[0], and
  # once they were routed setup fell from -0.046 to -0.197 ns with no round
  # left to size them.
  set rounds 5
  for {set round 1} {$round <= $rounds} {incr round} {
    write_db $part_dir/6_route_check.odb
    set ::env(EXTRACT_DB) $part_dir/6_route_check.odb
    set ::env(EXTRACT_OUT) $part_dir/6_route_check
    set ::env(EXTRACT_MARGIN) 0.9
    exec openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
    unset ::env(EXTRACT_MARGIN)
    read_spef -corner slow $part_dir/6_route_check_margin.spef
    read_spef -corner fast $part_dir/6_route_check_fast.spef
    set drivers [electrical_violators]
    puts "electrical eco $round: [llength $drivers] drivers within 90% of a capacitance or slew limit: [lmap inst $drivers {$inst getName}]"
    read_spef -corner slow $part_dir/6_route_check_slow.spef
    report_slack "electrical eco $round"
    set setup_wns [slack_ns slow worst max]
    set hold_wns [expr {min([slack_ns slow worst min], [slack_ns fast worst min])}]
    if {(![llength $drivers] && $setup_wns >= 0.0 && $hold_wns >= 0.0) || $round == $rounds} break
    remove_fillers
    set cells_before [cell_state]
    global_route -start_incremental
    # Changed nets are estimated from placement, after fill removal so that
    # the estimate is not stale (EST-0104), with the extracted wires read
    # over it again.
    estimate_parasitics -placement
    read_spef -corner slow $part_dir/6_route_check_slow.spef
    read_spef -corner fast $part_dir/6_route_check_fast.spef
    if {$setup_wns < 0.1} {
      repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
    }
    repair_timing -hold -hold_margin 0.08 -verbose
    puts "hold delay cells: [delay_hold_misses 0.0 0.8]"
    # Upsizing comes after repair: the resizer rebuilds a changed net from
    # the global route, which no longer reaches a swapped cell's pins
    # (RSZ-0074). A swap's effect on hold is repaired in the next round.
    foreach inst $drivers {
      set bigger [next_size [$inst getMaster]]
      if {$bigger eq ""} {
        puts "  [$inst getName]: no larger cell than [[$inst getMaster] getName]"
        continue
      }
      puts "  [$inst getName]: [[$inst getMaster] getName] to [$bigger getName]"
      $inst swapMaster $bigger
    }
    legalize_changed $cells_before
    global_route -end_incremental -allow_congestion
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $part_dir/6_route_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    set antennas [route_antennas]
    puts "detailed route: $violations routing and $antennas antenna violations"
  }
  # Drivers left inside the margin are listed; one over a limit itself on
  # the plain slow-corner file stops the flow.
  if {[llength $drivers]} {
    set over [electrical_violators]
    puts "electrical eco: [llength $drivers] drivers left within 90% of a limit, [llength $over] over one"
    if {[llength $over]} {
      error "[llength $over] drivers still over a capacitance or slew limit after the electrical ECO"
    }
  }
  global_connect
  run_checks {check_supplies}

  # REPORTS
  report_design_area
  write_stage 6_route
  save_image -resolution 1.0 $part_dir/6_route.png
  if {$violations > 0 || $antennas > 0} {
    error "$violations routing and $antennas antenna violations"
  }
}
