source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

# SWAPS
set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
set count 0
foreach line [split [read $swaps] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  replace_cell [get_cells $name] $master
  incr count
}
close $swaps

# The wires are those the extraction saw, so its parasitics still hold.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set report [open $::env(REPORTS_DIR)/5_4_eco.txt a]
source $::env(WINKLE_ROOT)/flow/eco_cells.tcl
set hold_target 5.0
set setup_guard 15.0

# HOLD BY CLOCK ARRIVAL
# A hold miss with no cell left to slow, such as a scan input port into the first register of its
# chain on a late leaf, is mended on the capture side. The register takes its slower twin, and
# then the clock buffers above it, leaf first, take their faster twins one at a time, so that the
# capture edge comes earlier. A buffer's swap stands only if the worst hold slack of the design
# improves and the worst setup slack loses at most 1 ps, since it moves every register below
# that buffer.
proc clock_buffers_above {pin} {
  set buffers {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq "" || [get_property $driver is_port]} {
      return $buffers
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      return $buffers
    }
    lappend buffers [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# The worst slack from a path search, since sta::worst_slack_cmd kept its old value after a clock
# buffer swap here.
proc worst_slack {delay} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set setup_worst [worst_slack max]
set clock_swaps 0
# The endpoints are named before the loop, since a swap frees the path ends that a search
# returned, and reading one afterwards crashed OpenSTA (first integrity ECO, 25 misses).
set hold_misses {}
foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
  lappend hold_misses [get_full_name [get_property $end endpoint]]
}
foreach endpoint $hold_misses {
  set register [get_cells -of_objects [get_pins $endpoint]]
  set name [get_full_name $register]
  set master [get_property $register ref_name]
  set slower [slower_master $master]
  if {$slower ne "" && [worst_through $register slack_max] >= $setup_guard} {
    set before [get_property [get_pins $endpoint] slack_min]
    replace_cell $register $slower
    if {[get_property [get_pins $endpoint] slack_min] > $before
        && [worst_through [get_cells $name] slack_max] >= $setup_guard} {
      incr clock_swaps
    } else {
      replace_cell [get_cells $name] $master
    }
  }
  set clock_pin [lindex [get_pins -of_objects [get_cells $name] -filter "is_clock"] 0]
  foreach buffer [clock_buffers_above $clock_pin] {
    if {[get_property [get_pins $endpoint] slack_min] >= $hold_target} {
      break
    }
    set master [get_property [get_cells $buffer] ref_name]
    set faster [faster_master $master]
    if {$faster eq ""} {
      continue
    }
    set before [worst_slack min]
    replace_cell [get_cells $buffer] $faster
    if {[worst_slack min] > $before && [worst_slack max] >= $setup_worst - 1.0} {
      incr clock_swaps
    } else {
      replace_cell [get_cells $buffer] $master
      break
    }
  }
  puts $report [format "clock arrival: %s at %.1f ps of hold" $endpoint [get_property [get_pins $endpoint] slack_min]]
}
puts $report "clock arrival: $clock_swaps registers and clock buffers swapped"

# PORT REGISTER SKEW
# A port register must see its clock within 5% of the period of the mean arrival. The tree stage
# balances the registers behind data ports, but a chain's first register behind a scan input is
# chosen when the chains are regrouped after the tree, and one ended 2.1 ps late after routing
# (first integrity sign-off). The clock buffers above such a register take their faster twins,
# leaf first, while it is more than 1 ps inside the bound short of it. A swap stands only if it
# brings the register nearer the mean and the worst hold and setup slack stay as they were or
# above 0.
source /opt/signoff/sdc.tcl

proc port_register_clock_pins {} {
  set found {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en scan_mode}} {
      lappend inputs $port
    }
  }
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] in {D SI}} {
      foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_clock"] {
        dict set found [get_full_name $clock_pin] 1
      }
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_clock"] {
        dict set found [get_full_name $clock_pin] 1
      }
    }
  }
  return [dict keys $found]
}

proc skew_offset {clock_name clock_pin} {
  lassign [::clock_arrival::measure $clock_name] name pins means
  foreach {pin corners} $pins {
    if {[get_full_name $pin] eq $clock_pin} {
      return [expr {([dict get $corners slow] - [dict get $means slow]) * 1e12}]
    }
  }
  return ""
}

set skew_swaps 0
set port_clock_pins [port_register_clock_pins]
foreach clock_name {dl_clk cfg_clk fab_clk} {
  set bound [expr {0.05 * [get_property [get_clocks $clock_name] period] - 1.0}]
  lassign [::clock_arrival::measure $clock_name] name pins means
  set late {}
  foreach {pin corners} $pins {
    set offset [expr {([dict get $corners slow] - [dict get $means slow]) * 1e12}]
    if {$offset > $bound && [get_full_name $pin] in $port_clock_pins} {
      lappend late [get_full_name $pin]
    }
  }
  foreach clock_pin $late {
    set offset [skew_offset $clock_name $clock_pin]
    foreach buffer [clock_buffers_above [get_pins $clock_pin]] {
      if {$offset <= $bound} {
        break
      }
      set master [get_property [get_cells $buffer] ref_name]
      set faster [faster_master $master]
      if {$faster eq ""} {
        continue
      }
      set hold_before [worst_slack min]
      set setup_before [worst_slack max]
      replace_cell [get_cells $buffer] $faster
      set now [skew_offset $clock_name $clock_pin]
      if {$now < $offset && [worst_slack min] >= min($hold_before, 0.0)
          && [worst_slack max] >= min($setup_before, 0.0)} {
        set offset $now
        incr skew_swaps
      } else {
        replace_cell [get_cells $buffer] $master
      }
    }
    puts $report [format "port skew: %s at %+.1f ps from the mean of %s, bound %.1f ps" $clock_pin $offset $clock_name $bound]
  }
}
puts $report "port skew: $skew_swaps clock buffers swapped"

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_apply.odb

# CHECK
set setup [worst_slack max]
set hold [worst_slack min]
puts $report [format "after    setup WNS %7.1f ps  hold WNS %7.1f ps  (%d swaps, %d on the clock side, %d for port skew)" \
  $setup $hold $count $clock_swaps $skew_swaps]
close $report
report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_4_eco_hold_after.txt
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_4_eco_setup_after.txt
if {$setup < 0} {
  utl::error FLW 940 "The threshold voltage swaps left setup at $setup ps."
}
