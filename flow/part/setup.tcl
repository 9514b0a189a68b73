set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source flow/outline.tcl
set part_dir $::env(PART_DIR)

# LIBRARIES
# Stages time slow and fast corners together. A timing view loads one corner
# alone, because with several loaded its fast view gets the slow clock-to-output.
proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(PART_MACRO_LEFS) {
    read_lef $lef
  }
}

proc read_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set suffix [string toupper $corner]
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [concat $::env(CELL_LIB_$suffix) $::env(PART_MACRO_LIBS_$suffix)] {
      read_liberty {*}$corner_args $lib
    }
  }
}

# PARASITICS
# Average routed RC per um, for estimates before routing.
proc set_parasitics {} {
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
}

# CONSTRAINTS
# STA only warns on a name that matches nothing; count those warnings so a
# stage can fail on them.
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

# The flow reads the functional constraints with scan_en and test_mode left
# free, so shift paths are timed and get hold repair too.
proc read_flow_constraints {} {
  read_sdc constraints/caf_part_func.sdc
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set_max_delay 40.0 -from [get_ports {scan_en test_mode}]
}

proc write_stage {name} {
  write_db $::part_dir/$name.odb
}
