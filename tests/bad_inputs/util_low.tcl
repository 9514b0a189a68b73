# Writes a copy of the top's placed database with every second standard cell
# removed, so that the utilization figure falls under its lower bound.
read_db $::env(ODB)
set removed 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  if {[incr index] % 2 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed standard cells"
write_db $::env(ODB_OUT)
