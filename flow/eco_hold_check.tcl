# The routed check of the hold stage, on the filled database of flow/eco_hold_fill.tcl, read
# as the flow's stages read theirs: extraction, then setup and hold at both corners.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set report [open $::env(REPORTS_DIR)/5_4_eco.txt a]

proc say {args} {
  puts $::report [join $args]
  puts [join $args]
}

proc worst_slack {delay} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# CHECK
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_eco_hold.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_6_eco_hold.spef
}
set setup [worst_slack max]
set hold [worst_slack min]
say [format "delay cells: routed and extracted, setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_6_eco_hold_hold.txt
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_6_eco_hold_setup.txt
# Slew against the design's own limits: every net is routed again in this stage, and no later
# stage repairs slew.
set slew_report $::env(REPORTS_DIR)/5_6_eco_hold_slew_after.txt
report_check_types -max_slew -violators > $slew_report
set source [open $slew_report]
set slew_misses [regexp -all -line {\(VIOLATED\)} [read $source]]
close $source
say "delay cells: routed and extracted, $slew_misses pins over their slew limit"
close $report
if {$setup < 0 || $hold < 0} {
  utl::error FLW 942 "After the hold ECO, setup is at $setup ps and hold at $hold ps."
}
if {$slew_misses > 0} {
  utl::error FLW 966 "After the hold ECO, $slew_misses pins are over their slew limit ($slew_report)."
}
