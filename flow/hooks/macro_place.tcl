source $::env(FLOORPLAN_DIR)/floorplan.tcl

# MACROS
foreach macro $::floorplan(macros) {
  lassign $macro name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# KEEP-OUTS
# The channels take only the read registers, which are placed by script, and later the hold
# buffers of the macro inputs. Soft blockages keep global placement out and let both in.
foreach channel $::floorplan(channels) {
  create_blockage -region $channel -soft
}
# Band area held free for the integrity revision
create_blockage -region $::floorplan(integrity_keepout) -soft
