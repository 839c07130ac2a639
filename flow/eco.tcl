source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]
source $::env(WINKLE_ROOT)/flow/eco_cells.tcl

proc say {args} {
  puts $::report [join $args]
  puts [join $args]
}

# EXTRACTED PARASITICS
# The same rules and corner split as the final report, so that the ECO judges what sign-off sees.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

proc ps {value} {
  sta::time_sta_ui $value
}

proc slack_summary {label} {
  say [format "%-8s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $label \
    [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]] \
    [ps [sta::worst_slack_cmd min]] [ps [sta::total_negative_slack_cmd min]]]
}

slack_summary before
report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_4_eco_hold_before.txt

# SETUP BY THRESHOLD VOLTAGE
# An incremental detailed route on this database crashed (r06), so the last misses are mended
# without touching a wire: a cell takes its twin of another threshold voltage, which has the
# same footprint and pins and moves nothing. The clock tree is left alone here. On a failing setup
# path a cell takes its faster twin (RVT to LVT, LVT to SLVT), cells nearest the startpoint
# first, and a swap stands only if no hold path through the cell drops below the guard.
set setup_target 2.0
set hold_guard 12.0
set swaps 0
set swapped [dict create]

# Cells on the data part of each path under the target, read into names first: a swap rebuilds
# the timing graph under them.
proc path_cells {delay target} {
  set work {}
  foreach end [find_timing_paths -path_delay $delay -slack_max $target -group_path_count 2000 -endpoint_path_count 1] {
    set cells {}
    set start [get_full_name [get_property $end startpoint]]
    set data 0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {!$data} {
        set data [expr {[get_full_name $pin] eq $start}]
        continue
      }
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    lappend work [list [get_full_name [get_property $end endpoint]] $cells]
  }
  return $work
}

for {set pass 1} {$pass <= 4} {incr pass} {
  set work [path_cells max $setup_target]
  if {[llength $work] == 0} {
    break
  }
  set tried 0
  foreach item $work {
    lassign $item endpoint cells
    foreach name $cells {
      set slack [get_property [get_pins $endpoint] slack_max]
      if {![string is double -strict $slack] || $slack >= $setup_target} {
        break
      }
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      set faster [faster_master $master]
      if {$faster eq "" || [worst_through $inst slack_min] < $hold_guard} {
        continue
      }
      incr tried
      replace_cell $inst $faster
      if {[worst_through [get_cells $name] slack_min] < $hold_guard} {
        replace_cell [get_cells $name] $master
      } else {
        incr swaps
        dict set swapped $name $faster
      }
    }
  }
  say "setup pass $pass: [llength $work] endpoints under $setup_target ps, $tried cells tried, $swaps swapped so far"
  if {$tried == 0} {
    break
  }
}

# SLEW BY THRESHOLD VOLTAGE
# No repair sees the routed wires, and a few long ones drive a slew over the limit. The driver
# of each net over 300 ps takes its faster twin, which drives harder, while hold through it
# keeps the guard. The 20 ps under the 320 ps limit cover the difference between this
# extraction and sign-off's, which found a net at 320.5 ps that this one put under 320.
set_max_transition 300 [current_design]
set slew_report $::env(REPORTS_DIR)/5_4_eco_slew.txt
report_check_types -max_slew -violators > $slew_report
set drivers {}
set source [open $slew_report]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  foreach driver $pin {
    lappend drivers [get_full_name [get_cells -of_objects $driver]]
  }
}
close $source
set slew_swaps 0
foreach name [lsort -unique $drivers] {
  set inst [get_cells $name]
  set master [get_property $inst ref_name]
  set faster [faster_master $master]
  if {$faster eq "" || [worst_through $inst slack_min] < $hold_guard} {
    continue
  }
  replace_cell $inst $faster
  dict set swapped $name $faster
  incr slew_swaps
}
say "slew: [llength [lsort -unique $drivers]] drivers of nets over the limit, $slew_swaps swapped"

# HOLD BY THRESHOLD VOLTAGE
# On a short path a cell takes its slower twin (SLVT to LVT, LVT to RVT), which adds delay at
# both corners. Cells nearest the endpoint go first, and a swap stands only if no setup path
# through the cell drops below the guard.
set hold_target 5.0
set setup_guard 15.0

for {set pass 1} {$pass <= 4} {incr pass} {
  set work [path_cells min $hold_target]
  if {[llength $work] == 0} {
    break
  }
  set tried 0
  foreach item $work {
    lassign $item endpoint cells
    foreach name [lreverse $cells] {
      set slack [get_property [get_pins $endpoint] slack_min]
      if {![string is double -strict $slack] || $slack >= $hold_target} {
        break
      }
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      set slower [slower_master $master]
      if {$slower eq "" || [worst_through $inst slack_max] < $setup_guard} {
        continue
      }
      incr tried
      replace_cell $inst $slower
      if {[worst_through [get_cells $name] slack_max] < $setup_guard} {
        replace_cell [get_cells $name] $master
      } else {
        incr swaps
        dict set swapped $name $slower
      }
    }
  }
  say "hold pass $pass: [llength $work] endpoints under $hold_target ps, $tried cells tried, $swaps swapped so far"
  if {$tried == 0} {
    break
  }
}

# SLVT SHARE
# The timing repairs of the earlier stages take SLVT wherever it helps, and the specification
# allows SLVT for at most 28% of the cells (the integrity revision had 28.05% in r21). Above
# 27.5%, combinational SLVT cells take their LVT twin, those with the most setup slack through
# them first, and a swap stands only if setup slack through the cell keeps the guard. Fill, decap
# and tap cells do not count. Registers and every cell that passes a clock are left alone, since
# a swap there moves clock arrivals. Swapping to a slower twin only adds hold slack. The hold
# stage after this one adds delay cells of other thresholds, so the share only falls from here.
set vt_target 27.5
set vt_guard 25.0

proc vt_counts {} {
  set slvt 0
  set total 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> vt] || [regexp -nocase {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr total
    if {$vt eq "SL"} {
      incr slvt
    }
  }
  return [list $slvt $total]
}

lassign [vt_counts] slvt total
set excess [expr {int(ceil($slvt - $vt_target / 100.0 * $total))}]
say [format "SLVT share before give-back: %d of %d cells, %.2f%%" $slvt $total [expr {100.0 * $slvt / $total}]]
set vt_swaps 0
if {$excess > 0} {
  set candidates {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_SL $master] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]
        || [regexp -nocase {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    set clocked 0
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin clocks] ne ""} {
        set clocked 1
        break
      }
    }
    if {$clocked} {
      continue
    }
    set slack [worst_through $inst slack_max]
    if {$slack >= $vt_guard} {
      lappend candidates [list [get_full_name $inst] $slack]
    }
  }
  say "SLVT give-back: $excess cells over $vt_target%, [llength $candidates] combinational SLVT cells with $vt_guard ps of setup slack or more"
  foreach item [lsort -real -decreasing -index 1 $candidates] {
    if {$vt_swaps >= $excess} {
      break
    }
    set name [lindex $item 0]
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_SL $master] || [worst_through $inst slack_max] < $vt_guard} {
      continue
    }
    set slower [slower_master $master]
    replace_cell $inst $slower
    if {[worst_through [get_cells $name] slack_max] < $vt_guard} {
      replace_cell [get_cells $name] $master
    } else {
      incr vt_swaps
      dict set swapped $name $slower
    }
  }
  lassign [vt_counts] slvt total
}
say [format "SLVT give-back: %d cells to LVT; SLVT share %d of %d cells, %.2f%%" $vt_swaps $slvt $total [expr {100.0 * $slvt / $total}]]
# The worst slacks from a path search, since sta::worst_slack_cmd read -277 ps of setup here after
# the give-back on r21's integrity database, where the path search and a new session with the
# same swaps both read +2.4.
proc worst_slack {delay} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
say [format "after    setup WNS %7.1f ps  hold WNS %7.1f ps" [worst_slack max] [worst_slack min]]

# A database written after extraction loses the router's patches, so this session only records
# the swaps. eco_apply.tcl makes them on a fresh copy of the routed database.
set out [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
dict for {name master} $swapped {
  puts $out [list $name $master]
}
close $out
say "cells to swap to another threshold voltage: [dict size $swapped]"
close $report
