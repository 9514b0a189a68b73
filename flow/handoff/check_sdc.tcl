set failures 0
proc check_result {ok what} {
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

proc give_up {what} {
  puts "FAIL  $what"
  exit 1
}

# The written constraints must stand alone, so this session runs in sta with
# the hand-off files only.
if {[info commands ::ord::get_db] ne ""} {
  give_up "the check runs in sta, not in openroad"
}
set level $::env(LEVEL)
set sdc $::env(SDC)
set corners $::env(CORNERS)
set inputs [list $sdc $::env(NETLIST) $::env(SLACK)]
foreach corner $corners {
  lappend inputs $::env(SPEF_[string toupper $corner]) {*}$::env(LIBS_[string toupper $corner])
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    give_up "input $file missing or empty"
  }
}

# CONTENT
set handle [open $sdc]
set text [read $handle]
close $handle
check_result [expr {![regexp -line {^\s*source\s} $text]}] "$sdc sources no file"
set commands {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_timing_derate \
  set_input_delay set_output_delay set_load set_driving_cell}
if {$level eq "caf_top"} {
  lappend commands set_max_delay set_false_path
}
foreach command $commands {
  set count [regexp -all -line "^$command\\s" $text]
  check_result [expr {$count > 0}] "$command: $count"
}
set held [expr {$::env(MODE) eq "shift" ? 1 : 0}]
foreach port {scan_en test_mode} {
  check_result [regexp -line "^set_case_analysis $held \\\[get_ports \\{$port\\}\\\]" $text] "$port held at $held"
}
set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin } $text]
set delays [regexp -all -line {^set_(input|output)_delay } $text]
check_result [expr {$referenced == $delays}] "port delays against a register clock pin: $referenced of $delays"

# DESIGN
# Every name in the constraints must match, since STA only warns on a miss.
set misses 0
rename ::sta::sta_warn ::sta::sta_warn_counted
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    incr ::misses
  }
  ::sta::sta_warn_counted $id $message
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(NETLIST)
link_design $level
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}
read_sdc $sdc
check_result [expr {$misses == 0}] "names that match nothing: $misses"

# SLACK
# Worst slack on the written constraints against the session that wrote them,
# over all paths and over port paths, where the budgets act.
source flow/handoff/slack.tcl
set handle [open $::env(SLACK)]
set expected [split [string trim [read $handle]] "\n"]
close $handle
set found [slack_lines $corners]
check_result [expr {[llength $expected] == [llength $found]}] "slack figures: [llength $found], from the writing session: [llength $expected]"
foreach line $found written $expected {
  lassign $line corner side paths figure
  set same [expr {[lrange $line 0 2] eq [lrange $written 0 2] && [string is double -strict $figure] \
    && [string is double -strict [lindex $written 3]] && abs($figure - [lindex $written 3]) < 0.0005}]
  check_result $same "$corner $side worst slack of $paths paths $figure ns (written with [lindex $written 3])"
}

# ROUND TRIP
set copy $::env(ROUND_TRIP)
write_sdc -no_timestamp $copy
set handle [open $copy]
set copied [read $handle]
close $handle
check_result [expr {$copied eq $text}] "written again unchanged ($copy)"

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
