# Writes the hold trial's routed database as DEF, for flow/eco_hold_fill.tcl to read into a new
# database. Fillers placed on the routed database itself, in its own session or in a later one,
# spun without end in one name lookup of the instance table (run r15): the stored table carries
# the fault, and a database read from DEF builds its table afresh.
read_db $::env(RESULTS_DIR)/5_6_eco_hold.odb
write_def $::env(RESULTS_DIR)/5_6_eco_hold.def
exit
