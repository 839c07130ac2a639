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
# The macros draw most of the block's power through their M4 supply bars, and with the core grid
# alone the static drop over the macro field reached 4.59% on VDD and 6.91% on VSS (r07). Each
# macro gets a grid of its own: M5 straps at 1.08 um joined to every M4 bar, M6 and M7 at 2.16 um,
# and the core grid's M8 above. In a drop analysis of r07's placement with the sign-off's
# resistances, feeds and instance power, this grid gave 2.26% and 2.09% (runs/r08_grid.rst).
# M8 straps of the macro grid as well left some macros unconnected, and M6 and M7 at 4.32 um
# gave 4.63% on VDD.
lassign $::floorplan(row_halo) halo_x halo_y
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}
