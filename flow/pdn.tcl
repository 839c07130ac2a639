source $::env(FLOORPLAN_DIR)/floorplan.tcl

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Strap widths, pitches and offsets come from floorplan.py, which keeps the pins off them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign $::floorplan(straps_$layer) width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 and V8 cuts closer than the DRC deck allows, so their pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# REGISTER FILES
# The M5 straps of the core grid cross every macro, and each crossing of a horizontal M4
# supply bar gets a via.
lassign $::floorplan(row_halo) halo_x halo_y
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid macros -layers {M4 M5}
