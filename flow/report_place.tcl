source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOORPLAN_DIR)/floorplan.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $::env(REPORTS_DIR)/3_place_summary.txt w]

proc say {args} {
  puts $::summary [join $args]
  puts [join $args]
}

proc area_um2 {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Buffers, ties and physical cells are counted apart from the logic of a unit.
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    return physical
  } elseif {[regexp {^(BUF|HB)} $name]} {
    return buffer
  } elseif {[regexp {^TIE} $name]} {
    return tie
  }
  return logic
}

# The unit is the top-level instance that holds the cell; new buffers go by their net's driver.
proc cell_unit {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[string first / $name] < 0} {
    return top
  }
  return [lindex [split $name /] 0]
}

# CELLS BY UNIT
set units [dict create]
set totals [dict create logic 0 buffer 0 tie 0 physical 0 macro 0]
set areas [dict create logic 0.0 buffer 0.0 tie 0.0 physical 0.0 macro 0.0]
set vt_counts [dict create L 0 R 0 SL 0]
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  set area [area_um2 $master]
  dict incr totals $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt] && $kind ne "physical"} {
    dict incr vt_counts $vt
  }
  if {[string match SDF* [$master getName]]} {
    incr flops
  }
  if {$kind eq "logic"} {
    set unit [cell_unit $inst]
    if {![dict exists $units $unit]} {
      dict set units $unit {0 0.0}
    }
    lassign [dict get $units $unit] count unit_area
    dict set units $unit [list [expr {$count + 1}] [expr {$unit_area + $area}]]
  }
}

say "LOGIC CELLS BY UNIT (no buffers, ties or physical cells)"
say [format "%-36s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count unit_area
  say [format "%-36s %8d %10.1f" $unit $count $unit_area]
}
say [format "%-36s %8d %10.1f" "all logic" [dict get $totals logic] [dict get $areas logic]]
foreach kind {buffer tie physical macro} {
  say [format "%-36s %8d %10.1f" $kind [dict get $totals $kind] [dict get $areas $kind]]
}
say "scan flops $flops"
set standard [expr {[dict get $totals logic] + [dict get $totals buffer] + [dict get $totals tie]}]
say [format "threshold voltage: LVT %d, RVT %d, SLVT %d (%.1f%% of %d cells)" \
       [dict get $vt_counts L] [dict get $vt_counts R] [dict get $vt_counts SL] \
       [expr {100.0 * [dict get $vt_counts SL] / $standard}] $standard]

# AREA AND UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area [expr {[dict get $areas logic] + [dict get $areas buffer] + [dict get $areas tie]}]
say ""
say [format "core %.2f x %.2f um, %.1f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
say [format "standard cells %.1f um2, taps %.1f um2, macros %.1f um2" $cell_area [dict get $areas physical] [dict get $areas macro]]
say [format "utilization %.1f%% (cells, taps and macros over the core)" \
       [expr {100.0 * ($cell_area + [dict get $areas physical] + [dict get $areas macro]) / $core_area}]]

# REGION DENSITIES
# Cell area whose centre lies in the region, over the region's area outside macros.
proc box_area {x0 y0 x1 y1} {
  expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  box_area [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]
}

set boxes {}
foreach region $::floorplan(regions) {
  lappend boxes [lindex $region 0] [lrange $region 1 4]
}
set channel_index 0
foreach channel $::floorplan(channels) {
  lappend boxes channel_$channel_index $channel
  incr channel_index
}
lappend boxes integrity_keepout $::floorplan(integrity_keepout)

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                           [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

set used [dict create]
foreach inst [$block getInsts] {
  set kind [cell_kind [$inst getMaster]]
  if {$kind eq "macro" || $kind eq "physical"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach {name region} $boxes {
    lassign $region x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set used $name [expr {[dict exists $used $name] ? [dict get $used $name] : 0.0}]
      dict set used $name [expr {[dict get $used $name] + [area_um2 [$inst getMaster]]}]
    }
  }
}

say ""
say "REGION DENSITIES"
say [format "%-20s %10s %10s %8s" region free_um2 cells_um2 density]
foreach {name region} $boxes {
  set free [box_area {*}$region]
  foreach macro $macro_boxes {
    set free [expr {$free - [overlap $region $macro]}]
  }
  set cells [expr {[dict exists $used $name] ? [dict get $used $name] : 0.0}]
  say [format "%-20s %10.1f %10.1f %7.1f%%" $name $free $cells [expr {$free > 0 ? 100.0 * $cells / $free : 0}]]
}

# TIMING BY CLOCK
say ""
say "TIMING (setup at slow, hold at fast, estimated parasitics)"
say [format "%-10s %10s %12s %10s %12s" clock setup_wns setup_tns hold_wns hold_tns]
foreach clock {dl_clk cfg_clk fab_clk} {
  set row [list $clock]
  foreach {delay corner} {max slow min fast} {
    set worst 0.0
    set total 0.0
    foreach path [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
    lappend row $worst $total
  }
  say [format "%-10s %10.1f %12.1f %10.1f %12.1f" {*}$row]
}

say ""
say "WORST SETUP SLACK BY CLOCK PAIR (slow)"
foreach launch {dl_clk cfg_clk fab_clk} {
  foreach capture {dl_clk cfg_clk fab_clk} {
    set path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                -corner slow -group_path_count 1]
    if {[llength $path] > 0} {
      say [format "%-8s to %-8s %8.1f" $launch $capture [get_property [lindex $path 0] slack]]
    }
  }
}

# WORST PATHS
proc pin_unit {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[string first / $name] < 0} {
    return port
  }
  set parts [split $name /]
  return [expr {[llength $parts] > 2 ? [lindex $parts 0] : "top"}]
}

proc clock_name {clock} {
  expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}
}

# Failing endpoints grouped by the units and clocks at both ends of their worst path
set pairs [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200000 \
                -endpoint_path_count 1 -slack_max 0] {
  set key [format "%-28s %-28s %s" [pin_unit [get_property $path startpoint]] \
             [pin_unit [get_property $path endpoint]] \
             "[clock_name [get_property $path startpoint_clock]]>[clock_name [get_property $path endpoint_clock]]"]
  set slack [get_property $path slack]
  if {[dict exists $pairs $key]} {
    lassign [dict get $pairs $key] worst count
    dict set pairs $key [list [expr {min($worst, $slack)}] [expr {$count + 1}]]
  } else {
    dict set pairs $key [list $slack 1]
  }
}
say ""
say "FAILING SETUP ENDPOINTS BY UNIT (slow)"
say [format "%8s %9s  %-28s %-28s %s" worst endpoints from_unit to_unit clocks]
set rows {}
dict for {key value} $pairs {
  lappend rows [list {*}$value $key]
}
foreach row [lsort -real -index 0 $rows] {
  say [format "%8.1f %9d  %s" {*}$row]
}

say ""
say "WORST 10 SETUP PATHS (slow)"
say [format "%4s %8s %6s %-30s %-30s %s" rank slack cells from_unit to_unit "units passed"]
set rank 0
foreach path [lrange [find_timing_paths -path_delay max -corner slow -group_path_count 10 -sort_by_slack] 0 9] {
  incr rank
  set passed {}
  set cells 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [pin_unit $pin] ne "port"} {
      incr cells
      lappend passed [pin_unit $pin]
    }
  }
  set from [get_property $path startpoint]
  set to [get_property $path endpoint]
  say [format "%4d %8.1f %6d %-30s %-30s %s" $rank [get_property $path slack] $cells \
         [pin_unit $from] [pin_unit $to] [join [lsort -unique $passed] ", "]]
  say "     [get_full_name $from] -> [get_full_name $to]"
}
close $summary

# CONGESTION
# A throw-away global route gives the overflow by layer; the database is not written.
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt

# PICTURE
# Cells and macros only: the supply straps would cover the whole core.
save_image -resolution [expr {[$core dx] / double($dbu) / 1600.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(WINKLE_ROOT)/build/flow/place.png
