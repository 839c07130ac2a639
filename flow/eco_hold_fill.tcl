# Fill and supply connection of the hold stage, in a session of its own on the database that
# flow/eco_hold.tcl routed, as the flow's fill stage does. flow/eco_hold_check.tcl then extracts
# and times it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_hold.odb 5_route.sdc
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
