source flow/top/platform.tcl
source flow/outline.tcl
source flow/part/check.tcl
set_thread_count $::env(THREADS)
set step $::env(ROUTE_STEP)

read_db $::env(INPUT_DB)
read_libraries
proc read_constraints {} {
  # The constraints measure the port budgets from the built tree.
  set ::clock_tree_built 1
  read_sdc constraints/caf_top_func.sdc
  unset_case_analysis [get_ports scan_en]
  set_max_delay 40.0 -from [get_ports scan_en]
  # Route-stage margin on the sample inputs. Flat timing counts them from the
  # mean arrival over the registers of both levels, whose reference register
  # launched 0.167 ns later than the top's own in L1 (3.755 against 3.588 ns
  # at slow); there s_axis_tvalid to pair_data[40] read +0.129 ns at the top
  # and -0.037 ns flat. The route stage therefore times s_axis_* 0.2 ns
  # tighter than the hand-off constraints (3.6 against 3.4 ns).
  set_input_delay {*}[at_mean_arrival clk] -max 3.6 [get_ports s_axis_*]
}
# The global step reads them after its first route (CLOCK LAYERS below).
if {$step ne "global"} {
  read_constraints
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_dont_use $dont_use
set_parasitics

# LAYERS
# Signals stay on Metal1 to Metal5, and the H on Metal5 and TopMetal1. The
# router gives the clock range to every net typed as a clock that drives no
# register; which nets those are is settled in the global step (CLOCK
# LAYERS). Metal2 and Metal3 keep
# 70% of their tracks: at 35% and 50% the filter's nets in the north strip
# took detours of up to 4 ns.
set_routing_layers -signal Metal1-Metal5 -clock Metal5-TopMetal1
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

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

set output_dir [file dirname $::env(OUTPUT_DB)]

# The H nets are dont_touch against timing repair, which also refuses their
# antenna diodes, so the mark is lifted for the antenna repair alone.
proc repair_antennas_held {} {
  set held {}
  foreach net [$::block getNets] {
    if {[$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  foreach net $held {
    $net setDoNotTouch 1
  }
}

# The detailed router takes its layer range from the signal layers, so the
# range reaches TopMetal1 while it runs. The global route's guides keep the
# signals on Metal1 to Metal5.
# After it, the global router routes again only the nets that antenna or
# timing repair changed. At its first use in the session it types every net
# of the timer's clock network as a clock, and a changed inner net of the
# top's own tree then takes the clock range: in L1 a diode's new route put
# one on TopMetal1. So from then on the clock range is the signal range. An
# H net that antenna repair changed would also stay below TopMetal1, which
# the layer check (make layers-final) reports.
proc route_detail {} {
  set_routing_layers -signal Metal1-TopMetal1 -clock Metal5-TopMetal1
  detailed_route -output_drc $::output_dir/6_route_drc.rpt -verbose 1
  set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
}

proc cell_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Wires from the detailed route can still break the antenna ratio. Fill
# makes way for the diodes, and the touched nets are routed again.
proc route_antennas {} {
  for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas_held
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    route_detail
    puts "antenna round $round: [detailed_route_num_drvs] routing violations"
  }
  return [check_antennas]
}

# Drivers of the pins that the checks report over a capacitance or slew
# limit, at either corner. A slew miss at an input pin counts against the
# driver of its net. Ports, clock nets and held cells are reported and left.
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

if {$step eq "global"} {
  # PARTITION EDGE DIODES
  # The partitions' abstracts carry no antenna values, so a long top wire from
  # a partition output to a top gate is unseen by the checker. A diode beside
  # each such gate protects it; the partitions protect their own inputs.
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "caf_part"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[$load isOutputSignal] || [[$gate getMaster] isBlock]} continue
        set diode [odb::dbInst_create $block $diode_master "edge_diode_[incr diodes]"]
        [$diode findITerm A] connect $net
        set box [$gate getBBox]
        $diode setLocation [$box xMax] [$box yMin]
        $diode setPlacementStatus PLACED
      }
    }
  }
  puts "partition edge diodes: $diodes"

  # PARTITION INPUT DIODES
  # A partition's port diode sits beside its pin, but its hold repair can put
  # a delay cell's gate on the port net up to 100 um inside, which the
  # partition's router joins to the diode only on Metal4 or above. The top's
  # wire reaches the pin on Metal3, so while the lower metals are etched that
  # gate carries the top's wire with no diode. A diode in the top beside each
  # partition input pin, on the pin's row, is joined by the top's own wire
  # below Metal4.
  set input_diodes 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "caf_part"} continue
    set edge [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {[$pin xMax] >= [$edge xMax]} {
        set x [$edge xMax]
      } elseif {[$pin xMin] <= [$edge xMin]} {
        set x [expr {[$edge xMin] - [$diode_master getWidth]}]
      } else {
        error "partition input [$inst getName]/[[$iterm getMTerm] getName] is not on an east or west edge"
      }
      set diode [odb::dbInst_create $block $diode_master "input_diode_[incr input_diodes]"]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
    }
  }
  puts "partition input diodes: $input_diodes"
  detailed_placement
  global_connect

  # CLOCK LAYERS
  # The router types every net of the timer's clock network as a clock and
  # gives each such net that drives no register the clock range. Typing the
  # top's own inner tree nets as signals alone did not hold (R5): the router
  # typed them back from the timer's clock network, and 1,283 of 2,736 kept
  # TopMetal1 guides. So the first route runs before the constraints are
  # read, when the timer knows no clock. The H nets are typed as clocks and
  # every other clock net as a signal for the whole global step, and typed
  # back at its end (with the constraints read, a net that repair routes
  # again would otherwise take the clock range).
  # H nets whose pins lie within 50 um of each other join stacked buffers (the
  # delay chains at the taps); as clocks they took the two TopMetal1 tracks of
  # the trunk's column, and the trunk's first stage went down to Metal4 (L1),
  # so they are routed as signals too.
  set retyped {}
  set h_nets 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {$name eq "clk" || [string match clknet_h_* $name]} {
      set xs {}
      set ys {}
      foreach box [concat [lmap iterm [$net getITerms] {$iterm getBBox}] \
                     [lmap bterm [$net getBTerms] {$bterm getBBox}]] {
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$span < 50 * $dbu} {
        $net setSigType SIGNAL
        lappend retyped $net
        continue
      }
      $net setSigType CLOCK
      incr h_nets
    } elseif {[$net getSigType] eq "CLOCK"} {
      $net setSigType SIGNAL
      lappend retyped $net
    }
  }
  puts "clock layers: $h_nets H nets routed as clocks, [llength $retyped] other clock nets as signals"

  # GLOBAL ROUTE
  set congestion $output_dir/6_groute_congestion.rpt
  file delete $congestion
  global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $congestion
  read_constraints
  estimate_parasitics -global_routing
  report_slack "global route"

  # REPAIR
  global_route -start_incremental
  repair_design
  # Sizing and pin swaps only: rebuffering strung 40 buffers on one filter
  # path here, and the chains cannot be removed while the route is open.
  repair_timing -setup -setup_margin 0.05 -skip_buffering -verbose
  repair_timing -hold -hold_margin 0.03 -verbose
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion
  estimate_parasitics -global_routing
  report_slack "after repair"

  # ANTENNAS
  repair_antennas_held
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
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -resolution 1.0 $output_dir/6_groute_congestion.png
  # The retyped nets stayed signals while repair and antenna repair routed
  # again, and are typed back as clocks for the database.
  foreach net $retyped {
    $net setSigType CLOCK
  }
  # A route that overflows is kept under another name, so detailed routing
  # never starts from it.
  if {[file exists $congestion] && [file size $congestion] > 0} {
    write_db $output_dir/6_groute_overflow.odb
    error "global route overflows, see $congestion"
  }
  write_db $::env(OUTPUT_DB)
}

if {$step eq "detail"} {
  # DETAILED ROUTE
  route_detail
  puts "detailed route: [detailed_route_num_drvs] violations"
  set antennas [route_antennas]
  set violations [detailed_route_num_drvs]

  # ECO ROUNDS
  # Each round extracts the routed database and reads two slow-corner files:
  # one with the wires 1/0.9 heavier, on which any driver within 90% of a
  # capacitance or slew limit counts as over it, so that the flow's
  # extraction and sign-off's cannot fall on either side of a limit; and the
  # plain one, on which setup and hold are repaired by sizing and pin swaps,
  # and hold by delay buffers. Repair in the routing session, because a
  # detailed route read back from the database stops the router with false
  # non-orthogonal wires (DRT-1010). Only new and resized cells may move; the
  # nets of every cell that changed or moved are routed again. Rerouting
  # moved the filter's paths by up to 0.37 ns after one round, so rounds go
  # on until a round starts clean, at most four.
  set rounds 4
  for {set round 1} {$round <= $rounds} {incr round} {
    write_db $output_dir/6_route_check.odb
    set ::env(EXTRACT_DB) $output_dir/6_route_check.odb
    set ::env(EXTRACT_OUT) $output_dir/6_route_check
    set ::env(EXTRACT_MARGIN) 0.9
    exec openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
    unset ::env(EXTRACT_MARGIN)
    read_spef -corner slow $output_dir/6_route_check_margin.spef
    read_spef -corner fast $output_dir/6_route_check_fast.spef
    set drivers [electrical_violators]
    puts "eco $round: [llength $drivers] drivers within 90% of a capacitance or slew limit: [lmap inst $drivers {$inst getName}]"
    read_spef -corner slow $output_dir/6_route_check_slow.spef
    report_slack "eco $round routed"
    set setup_wns [slack_ns slow worst max]
    set hold_wns [expr {min([slack_ns slow worst min], [slack_ns fast worst min])}]
    # Setup counts as clean from +0.05 ns. C9's last round read +0.031 ns here,
    # and sign-off's extraction -0.002 ns on s_axis_tvalid to pair_tuser,
    # where an sg13g2_inv_1 drives 178 fF.
    if {![llength $drivers] && $setup_wns >= 0.05 && $hold_wns >= 0.0} {
      puts "eco $round: clean, no repair"
      break
    }
    if {$round == $rounds} {
      puts "eco $round: last round, left as it is"
      break
    }
    remove_fillers
    set cells_before [cell_state]
    global_route -start_incremental
    # Nets that the resizer changes are estimated from placement. From the
    # global route they stopped the resizer where antenna repair had added a
    # pin that the route does not reach (RSZ-0074). The estimate comes after
    # fill removal, which otherwise leaves it stale (EST-0104), and the
    # extracted wires are read over it again.
    estimate_parasitics -placement
    read_spef -corner slow $output_dir/6_route_check_slow.spef
    read_spef -corner fast $output_dir/6_route_check_fast.spef
    if {$setup_wns < 0.1} {
      # Sizing and pin swaps only: rebuffering strung 40 buffers on one
      # filter path, and the chains cannot be removed while the route is open.
      # Buffer removal crashed in its slew estimate on the routed top
      # (Resizer::stitchTrees), and a clone would need routing of its own.
      repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
    }
    # A hold buffer estimated at +0.037 ns read -0.104 ns in the partition
    # once routed and extracted, so hold is repaired to 0.08 ns.
    if {$hold_wns < 0.08} {
      repair_timing -hold -hold_margin 0.08 -verbose
    }
    # Upsizing comes after repair: the resizer rebuilds a changed net from
    # the global route, which no longer reaches a swapped cell's pins
    # (RSZ-0074).
    foreach inst $drivers {
      set bigger [next_size [$inst getMaster]]
      if {$bigger ne ""} {
        puts "  [$inst getName]: [[$inst getMaster] getName] to [$bigger getName]"
        $inst swapMaster $bigger
        continue
      }
      # A driver with no larger cell hands its loads to a buffer beside it.
      # C3's sg13g2_nand2_2 on a test-mode net with 19 loads and 12 antenna
      # diodes stayed at 2.661 ns of slew against 2.507 ns.
      set box [$inst getBBox]
      set location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        insert_buffer -buffer_cell sg13g2_buf_8 -net [[$iterm getNet] getName] -location $location \
          -buffer_name eco_buffer -net_name eco_net
        puts "  [$inst getName]: no larger cell than [[$inst getMaster] getName], buffered by a sg13g2_buf_8"
      }
    }
    set unchanged {}
    foreach inst [$block getInsts] {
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
    foreach inst [$block getInsts] {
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
    puts "eco $round: $changed cells new, resized or moved"
    global_route -end_incremental -allow_congestion
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    route_detail
    set violations [detailed_route_num_drvs]
    set antennas [route_antennas]
    puts "detailed route: $violations routing and $antennas antenna violations"
  }
  global_connect
  run_checks {check_supplies}

  # REPORTS
  report_design_area
  write_db $::env(OUTPUT_DB)
  save_image -resolution 1.0 [file rootname $::env(OUTPUT_DB)].png
  if {$violations > 0 || $antennas > 0} {
    error "$violations routing and $antennas antenna violations"
  }
}
