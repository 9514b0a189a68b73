# Writes a copy of the partition's final database in which cells stand for
# the two kinds of hold cell that the count has to find: combinational cells
# renamed as the delay-cell step names its cells (hold_delay<N>), and every
# sg13g2_buf_1 given the delay cell's master under its own name.
read_db $::env(ODB)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set renamed 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq "sg13g2_buf_1"} {
    if {[$inst swapMaster $delay]} {
      incr swapped
    }
  } elseif {[regexp {^sg13g2_(nand|nor|a21oi|o21ai|xor|xnor|mux)} $name] && $renamed < 3000} {
    $inst rename hold_delay_$renamed
    incr renamed
  }
}
puts "renamed $renamed cells to hold_delay_<N>, gave $swapped buffers the delay cell's master"
write_db $::env(ODB_OUT)
