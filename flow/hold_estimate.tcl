# Hold slack and clock arrival at the fast corner, as the global route stage estimates them or as
# the ECO stage's extraction gives them, written for flow/hold_estimate.py to compare.
#   HOLD_ESTIMATE_MODE = grt    5_1_grt.odb with global-route parasitics, as the stage's repair saw
#   HOLD_ESTIMATE_MODE = route  5_3_fillcell.odb (routed, before the ECO's swaps) with 5_4_eco.spef
source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(HOLD_ESTIMATE_MODE)
if {$mode eq "grt"} {
  load_design 5_1_grt.odb 5_1_grt.sdc
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
} elseif {$mode eq "route"} {
  load_design 5_3_fillcell.odb 5_route.sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }
} else {
  utl::error FLW 945 "HOLD_ESTIMATE_MODE must be grt or route."
}
set out [open $::env(HOLD_ESTIMATE_OUT) w]

# Every endpoint within 30 ps of a hold miss at the fast corner.
set count 0
foreach path [find_timing_paths -path_delay min -slack_max 30 -group_path_count 5000 \
                -endpoint_path_count 1 -corner fast] {
  puts $out [format "slack %s %.2f" [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
  incr count
}
if {$count == 0} {
  utl::error FLW 946 "no hold endpoint within 30 ps: the timer read nothing."
}

# Early clock arrival at every register clock pin of each clock (the launch side of a hold check).
foreach clock {dl_clk cfg_clk fab_clk} {
  set n 0
  set sum 0.0
  set low 1e9
  set high -1e9
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} {
      continue
    }
    set arrival [get_property $pin arrival_min_rise]
    incr n
    set sum [expr {$sum + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  if {$n == 0} {
    utl::error FLW 947 "no register clock pin on $clock."
  }
  puts $out [format "clock %s %d %.1f %.1f %.1f" $clock $n [expr {$sum / $n}] $low $high]
}
# Wire capacitance of every clock net at the fast corner, with whether the net carries a non-default
# rule (the tree's upper levels: double spacing), so that the estimate can be compared net by net.
set wires 0
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} {
    continue
  }
  # report_net takes the net by its name, not as an object.
  set name [get_full_name $net]
  set rule [expr {[$db_net getNonDefaultRule] eq "NULL" ? "default" : "ndr"}]
  sta::redirect_string_begin
  report_net -corner fast -digits 3 $name
  set text [sta::redirect_string_end]
  # One figure, or a range from the least to the most.
  if {![regexp {Wire capacitance: ([0-9.e+-]+?)(?:-([0-9.e+-]+))?\n} $text -> low high]} {
    utl::error FLW 948 "no wire capacitance for clock net $name in: $text"
  }
  set cap [expr {$high eq "" ? $low : $high}]
  puts $out [format "wire %s %s %.3f" [string map {" " _} $name] $rule $cap]
  incr wires
}
if {$wires == 0} {
  utl::error FLW 949 "no clock net in the database."
}
close $out
exit
