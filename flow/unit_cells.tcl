yosys -import

# SETTINGS
set top $::env(SYNTH_TOP)
set output $::env(UNIT_CELLS_OUTPUT)
set cell_lib $::env(SYNTH_CELL_LIB)
set macro_libs [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : {}}]
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}]
set period_ps $::env(SYNTH_PERIOD_PS)
file mkdir [file dirname $output]

set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# LIBRARIES
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib {*}$macro_libs
set slang_args {}
foreach module [concat $blackboxes [tee -q -s result.string select -list-mod =A:liberty_cell]] {
  lappend slang_args --blackboxed-module $module
}

# ELABORATION
# The reader inlines every module unless told to keep the hierarchy.
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top {*}$slang_args {*}$::env(SYNTH_RTL)
setattr -unset init
hierarchy -check -top $top
foreach module $blackboxes {
  blackbox $module
}

# KEPT REGISTERS
yosys proc
setattr -set keep 1 a:keep %ci1 t:*dff* %i

# GENERIC SYNTHESIS
# The steps of the flat synthesis less its flatten, so that every module
# keeps a netlist of its own.
synth -top $top -run :coarse
yosys proc
check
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
splitnets
yosys rename -wire t:*DFF*

# MAPPING
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# ABC maps each module on its own against the flat run's target. Its paths
# end at the module ports, which it sees driven by sg13g2_buf_4 and loaded by
# 10 fF, so sizing and buffers differ a little from the flat netlist.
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

# STATISTICS
check -assert -mapped
tee -q -o [file rootname $output].stat.txt stat -top $top -liberty $cell_lib \
  {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

# CELL AREAS
set channel [open $cell_lib]
set text [read $channel]
close $channel
set area [dict create]
foreach {match name value} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)} $text] {
  dict set area $name $value
}

# COUNTS BY MODULE
# Buffers and tie cells are left out, as in the flat count.
set modules [tee -q -s result.string select -list-mod *]
set own [dict create]
set excluded [dict create buffers 0 ties 0]
foreach module $modules {
  dict set own $module {0 0 0.0}
}
foreach type [dict keys $area] {
  foreach object [tee -q -s result.string select -list t:$type] {
    set module [lindex [split $object /] 0]
    if {[string match sg13g2_buf_* $type]} {
      dict incr excluded buffers
      continue
    }
    if {[string match sg13g2_tie* $type]} {
      dict incr excluded ties
      continue
    }
    lassign [dict get $own $module] cells flops cell_area
    incr cells
    if {[string match sg13g2_*df* $type]} {
      incr flops
    }
    dict set own $module [list $cells $flops [expr {$cell_area + [dict get $area $type]}]]
  }
}

# HIERARCHY
set children [dict create]
set instances [dict create]
foreach module $modules {
  dict set children $module {}
}
foreach module $modules {
  foreach object [tee -q -s result.string select -list t:$module] {
    lassign [split $object /] parent name
    dict lappend children $parent $module $name
  }
}

proc subtree {module} {
  global own children
  lassign [dict get $own $module] cells flops cell_area
  foreach {child name} [dict get $children $module] {
    lassign [subtree $child] child_cells child_flops child_area
    incr cells $child_cells
    incr flops $child_flops
    set cell_area [expr {$cell_area + $child_area}]
  }
  return [list $cells $flops $cell_area]
}

proc count_instances {module copies} {
  global children instances
  dict incr instances $module $copies
  foreach {child name} [dict get $children $module] {
    count_instances $child $copies
  }
}
count_instances $top 1

# TABLES
# The reader gives every instance a module of its own, named after the RTL
# module and the instance path, so rows are summed by the RTL module.
set by_module [dict create]
foreach module $modules {
  if {![dict exists $instances $module]} continue
  set copies [dict get $instances $module]
  lassign [dict get $own $module] cells flops cell_area
  set name [lindex [split $module {$}] 0]
  if {![dict exists $by_module $name]} {
    dict set by_module $name {0 0 0 0.0}
  }
  lassign [dict get $by_module $name] count total_cells total_flops total_area
  dict set by_module $name [list [expr {$count + $copies}] [expr {$total_cells + $copies * $cells}] \
    [expr {$total_flops + $copies * $flops}] [expr {$total_area + $copies * $cell_area}]]
}
set channel [open $output w]
puts $channel "$top, logic cells without buffers and ties, each module over all its instances\n"
puts $channel [format "%-24s %9s %8s %8s %12s" module instances cells flops area_um2]
set rows {}
dict for {name row} $by_module {
  lappend rows [list $name {*}$row]
}
foreach row [lsort -integer -decreasing -index 2 $rows] {
  puts $channel [format "%-24s %9d %8d %8d %12.1f" {*}$row]
}
lassign [subtree $top] cells flops cell_area
puts $channel [format "%-24s %9s %8d %8d %12.1f" total {} $cells $flops $cell_area]
puts $channel [format "\nbuffers %d\nties %d\n" [dict get $excluded buffers] [dict get $excluded ties]]

puts $channel "$top by instance, with everything below it\n"
puts $channel [format "%-20s %-24s %8s %8s %12s" instance module cells flops area_um2]
set rows {}
foreach {child name} [dict get $children $top] {
  lappend rows [list $name [lindex [split $child {$}] 0] {*}[subtree $child]]
}
foreach row [lsort -integer -decreasing -index 2 $rows] {
  puts $channel [format "%-20s %-24s %8d %8d %12.1f" {*}$row]
}
puts $channel [format "%-20s %-24s %8d %8d %12.1f" "(own logic)" $top {*}[dict get $own $top]]
puts $channel [format "%-20s %-24s %8d %8d %12.1f" total {} $cells $flops $cell_area]
close $channel
log [format "UNITS %d cells, %.1f um2 without buffers and ties in %d modules" $cells $cell_area [llength $modules]]
