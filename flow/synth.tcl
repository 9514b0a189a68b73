yosys -import

# SETTINGS
set top $::env(SYNTH_TOP)
set output $::env(SYNTH_OUTPUT)
set cell_lib $::env(SYNTH_CELL_LIB)
set macro_libs [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : {}}]
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}]
set period_ps $::env(SYNTH_PERIOD_PS)
file mkdir [file dirname $output]

# Clock gates are only instantiated, through their wrapper.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# LIBRARIES
# Cells and macros enter as black boxes, so the RTL keeps its instances of the
# SRAMs and of sg13g2_slgcp_1.
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib {*}$macro_libs
set slang_args {}
foreach module [concat $blackboxes [tee -q -s result.string select -list-mod =A:liberty_cell]] {
  lappend slang_args --blackboxed-module $module
}

# ELABORATION
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$slang_args {*}$::env(SYNTH_RTL)
setattr -unset init
hierarchy -check -top $top
foreach module $blackboxes {
  blackbox $module
}

# KEPT REGISTERS
# A register marked keep in the RTL is a deliberate copy: mark its flops too,
# or the merge of equal cells folds the copies back into one.
yosys proc
setattr -set keep 1 a:keep %ci1 t:*dff* %i

# GENERIC SYNTHESIS
# The coarse steps of synth, written out so that memory inference keeps one
# register word for each array entry (-nowiden). Merged into wide words, two
# entries of an array such as the schedule's candidate list share one register
# name, and the netlist's register names no longer follow the RTL's.
synth -flatten -top $top -run :coarse
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden
opt_clean
synth -top $top -run fine:check
chformal -remove
delete {t:$print}
opt -purge

# FLOP NAMES
# Name every flop after the register it holds, so that scan, the floorplan
# checks and later ECOs can find it by its RTL name.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# ABC maps for delay against a target that binds: the period less what a
# register path pays besides its logic at the slow corner (clock-to-output
# 0.4 ns, a scan flop's setup 0.35 ns, 0.225 ns of uncertainty, 5% late
# derate on 7.5 ns, and 1.15 ns for wires and repeaters), 2.5 ns in all, as
# the plan derives it. Loads are in the library's unit (pF): 10 fF, a few
# pins and their wire. Its timing runs without the library's wire-load
# models, which put a net of 600 loads at 12 pF and made every mapped path
# look 100 ns long, so the target never bound. Its buffers are removed again
# at the floorplan.
set abc_delay_ps [expr {$period_ps - 2500}]
set constraints [file join [file dirname $output] abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 0.010"
close $channel
abc -script "+strash;dch;map {D} -B 0.9;topo;buffer;upsize {D};dnsize {D};stime -p" \
  -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $abc_delay_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# REPORTS
tee -o [file rootname $output].check.txt check
check -assert -mapped
tee -o [file rootname $output].stat.txt stat -liberty $cell_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $output

# A hardened block is instantiated without parameters, as in the RTL. The
# elaborated black box carries its defaults and loop variables as parameters,
# which the netlist reader would refuse, so they are dropped from the text.
if {[llength $blackboxes] > 0} {
  set channel [open $output]
  set kept {}
  set skipping 0
  foreach line [split [read $channel] "\n"] {
    if {!$skipping && [regexp {^(\s*)(\S+) #\($} $line -> indent module] && $module in $blackboxes} {
      set skipping 1
      continue
    }
    if {$skipping} {
      if {[regexp {^\s*\) (\S+ \()$} $line -> rest]} {
        lappend kept "$indent$module $rest"
        set skipping 0
      }
      continue
    }
    lappend kept $line
  }
  close $channel
  set netlist [join $kept "\n"]
  set channel [open $output w]
  puts -nonewline $channel $netlist
  close $channel
}

# Count without the buffers and tie cells, which placement redoes.
set channel [open $cell_lib]
set text [read $channel]
close $channel
set area [dict create]
foreach {match name value} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)} $text] {
  dict set area $name $value
}
set cells 0
set cell_area 0.0
set buffers 0
set ties 0
set flops 0
set macros 0
foreach type [dict keys $area] {
  set count [lindex [tee -q -s result.string select -count $top/t:$type] 0]
  if {$count == 0} continue
  if {[string match sg13g2_buf_* $type]} {
    incr buffers $count
  } elseif {[string match sg13g2_tie* $type]} {
    incr ties $count
  } else {
    incr cells $count
    set cell_area [expr {$cell_area + $count * [dict get $area $type]}]
    if {[string match sg13g2_*df* $type]} {
      incr flops $count
    }
  }
}
set all [lindex [tee -q -s result.string select -count $top/t:*] 0]
set macros [expr {$all - $cells - $buffers - $ties}]
set channel [open [file rootname $output].cells.txt w]
puts $channel [format "cells %d\narea_um2 %.1f\nflops %d\nbuffers %d\nties %d\nmacros %d" \
  $cells $cell_area $flops $buffers $ties $macros]
close $channel
log [format "CELLS %d cells, %.1f um2 without buffers and ties (%d flops, %d buffers, %d ties, %d macros)" \
  $cells $cell_area $flops $buffers $ties $macros]
