set failures 0
proc check_result {ok what} {
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

set level $::env(LEVEL)
set corners {slow typ fast}
foreach file [concat $::env(LEF) [lmap corner $corners {set ::env(LIB_[string toupper $corner])}]] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "FAIL  input $file missing or empty"
    exit 1
  }
}

# PINS
# Every bit of every Liberty port against the pins of the LEF.
set handle [open $::env(LEF)]
set lef_pins [lsort [regexp -all -inline -line {^  PIN \S+} [read $handle]]]
close $handle
set lef_pins [lmap pin $lef_pins {lindex $pin 1}]
foreach corner $corners {
  set file $::env(LIB_[string toupper $corner])
  read_liberty $file
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {[llength $cell] == 0} {
    check_result 0 "$file has no cell ${level}_$corner/$level"
    continue
  }
  set bits {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [[$members next] name]
      }
      $members finish
    } else {
      lappend bits [$port name]
    }
  }
  $ports finish
  set bits [lsort $bits]
  check_result [expr {$bits eq $lef_pins}] "$corner: [llength $bits] Liberty pins, [llength $lef_pins] LEF pins"
}

# CLOCK TO OUTPUT
# Each corner's view is written alone; with several corners in one session
# the fast view would carry the slow clock-to-output.
proc clock_to_output {file} {
  set delays [dict create]
  set pin ""
  set edge 0
  set table 0
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set edge 0
    } elseif {[regexp {timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
      set edge [expr {$type in {rising_edge falling_edge}}]
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
      set table $edge
    } elseif {$table && [regexp {values\("([0-9.eE+-]+)} $line -> delay]} {
      set table 0
      if {![dict exists $delays $pin] || $delay > [dict get $delays $pin]} {
        dict set delays $pin $delay
      }
    }
  }
  close $handle
  return $delays
}
foreach corner $corners {
  set delays($corner) [clock_to_output $::env(LIB_[string toupper $corner])]
}
set outputs [dict keys $delays(slow)]
set disordered {}
foreach pin $outputs {
  if {!([dict exists $delays(typ) $pin] && [dict exists $delays(fast) $pin]
        && [dict get $delays(slow) $pin] > [dict get $delays(typ) $pin]
        && [dict get $delays(typ) $pin] > [dict get $delays(fast) $pin])} {
    lappend disordered $pin
  }
}
set sample [lindex $outputs 0]
check_result [expr {[llength $outputs] > 0 && [llength $disordered] == 0}] \
  "clock to output slower at slow than typ than fast on [llength $outputs] outputs, [llength $disordered] not: [lrange $disordered 0 4]"
if {[llength $outputs]} {
  puts [format "clock to %s at the smallest load: slow %s, typ %s, fast %s ns" $sample \
    [dict get $delays(slow) $sample] [dict get $delays(typ) $sample] [dict get $delays(fast) $sample]]
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
