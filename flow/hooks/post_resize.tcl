# PREPLACED REGISTERS KEEP THEIR SIZE (see pre_resize.tcl)
set block [ord::get_db_block]
set restored 0
dict for {name master_name} $::preplaced_masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master_name} {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    incr restored
  }
}
utl::info FLW 915 "Gave $restored of [dict size $::preplaced_masters] preplaced registers their cell back after the repair."
