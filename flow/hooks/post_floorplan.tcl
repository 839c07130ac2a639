source $::env(FLOORPLAN_DIR)/floorplan.tcl
source $::env(WINKLE_ROOT)/flow/scan_insert.tcl

# SCAN FLOPS
scan_swap

# PINS
foreach pin $::floorplan(pins) {
  lassign $pin name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
