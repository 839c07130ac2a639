source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_function.odb 5_route.sdc
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
