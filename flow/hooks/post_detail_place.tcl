source $::env(WINKLE_ROOT)/flow/hooks/channels.tcl

unfence_channels

# RELEASE PREPLACED REGISTERS
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 912 "Released $released preplaced registers."
