proc check_result {ok what} {
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::check_failures
  }
}

# TIMING CONSTRAINTS
proc check_constraints {} {
  check_result [expr {$::sdc_misses == 0}] "SDC names all match ($::sdc_misses not found)"
  set clean [check_setup -verbose]
  check_result $clean "check_setup clean (unconstrained endpoints, missing delays, clocks, loops)"
  set unconstrained 0
  foreach path_end [find_timing_paths -unconstrained -group_path_count 1000 -endpoint_path_count 1] {
    if {[$path_end is_unconstrained]} {
      incr unconstrained
    }
  }
  check_result [expr {$unconstrained == 0}] "no unconstrained path ($unconstrained found)"
}

# MACROS
# Each macro is placed and fixed, on the manufacturing grid, inside the core,
# and clear of every other macro, and once legalized of every standard cell.
proc check_macros {{with_cells 0}} {
  set block [ord::get_db_block]
  set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set bad {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      lappend bad "$name not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend bad "$name orientation [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend bad "$name off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend bad "$name outside the core"
    }
  }
  foreach inst [expr {$with_cells ? [$block getInsts] : $macros}] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      if {$macro eq $inst} continue
      set other [$macro getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
          [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        lappend bad "[$inst getName] overlaps [$macro getName]"
      }
    }
  }
  set what [expr {$with_cells ? "macros legal and clear of cells" : "macros legal and apart"}]
  check_result [expr {[llength $bad] == 0}] "[llength $macros] $what[expr {[llength $bad] ? ": [lrange $bad 0 4]" : ""}]"
}

# SUPPLIES
proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  check_result [expr {[llength $open] == 0}] "every supply pin on its net ([llength $open] open[expr {[llength $open] ? ": [lrange $open 0 4]" : ""}])"
  foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    check_result $ok "grid of $net reaches every instance"
  }
}

proc run_checks {what} {
  set ::check_failures 0
  foreach check $what {
    {*}$check
  }
  if {$::check_failures > 0} {
    error "$::check_failures checks failed"
  }
}

# STANDALONE
# With CHECK_ODB and CHECK_SDC set, checks a placed database in its own session.
if {[info exists ::env(CHECK_ODB)]} {
  source flow/part/setup.tcl
  read_db $::env(CHECK_ODB)
  read_libraries {slow fast}
  read_sdc $::env(CHECK_SDC)
  set_parasitics
  estimate_parasitics -placement
  run_checks {check_constraints {check_macros 1} check_supplies}
}
