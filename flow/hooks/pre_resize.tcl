# PREPLACED REGISTERS KEEP THEIR SIZE
# The repair after global placement resized a read-data register preplaced in a macro channel
# (SDFHx1 to SDFHx2) into its FIRM neighbour, and detailed placement, which moves no FIRM cell,
# stopped with DPL-0033 (first r08 placement, also with dont_touch set on those registers). The
# cell of each preplaced register is noted here and given back after the repair; the repairs
# after the tree may size it.
set ::preplaced_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    dict set ::preplaced_masters [$inst getName] [[$inst getMaster] getName]
  }
}
