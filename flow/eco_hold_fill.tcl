# Fill and supply connection of the hold margin trial, in a session of its own on the database
# that flow/eco_hold.tcl routed. flow/eco_hold_check.tcl then extracts and times it.
# The database is read from the DEF of flow/eco_hold_def.tcl, which builds its instance table
# afresh, and the supply connection rules of flow/pdn.tcl are set again, since DEF has none.
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_6_eco_hold.def
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
