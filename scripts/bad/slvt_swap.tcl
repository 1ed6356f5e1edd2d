# every standard cell of a database to its SLVT twin, as a bad input for the SLVT share check
read_db $::env(BAD_ODB_IN)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr swapped
}
if {$swapped == 0} {
  error "no cell of $::env(BAD_ODB_IN) has an SLVT twin"
}
puts "$swapped cells swapped to SLVT"
write_db $::env(BAD_ODB_OUT)
