read_db $::env(ODB_FILE)
set db [ord::get_db]
# SLVT TWINS
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    continue
  }
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.+_ASAP7_75t_)(L|R)$} $name -> stem] } {
    continue
  }
  set twin [$db findMaster "${stem}SL"]
  if { $twin != "NULL" && [$inst swapMaster $twin] } {
    incr swapped
  }
}
puts "slvt_swap: $swapped cells moved to SLVT"
write_db $::env(BAD_ODB_FILE)
