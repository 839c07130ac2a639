source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_apply.odb 5_route.sdc
set_propagated_clock [all_clocks]

# HOLD MARGIN BY DELAY CELLS
# The threshold voltage swaps leave a few short paths at the fast corner with less hold slack than
# a top needs: a block timed flat inside its top can read hold 4 to 6 ps worse than alone, and
# the block's own uncertainty of 8 ps is already spent on the clock tree's variation.
# Each endpoint under the target gets a buffer or a delay cell ahead of its pin, and the router
# joins the nets that changed around the wires that stay. The swaps of eco_apply.tcl changed no
# wire, so the extraction of eco.tcl still gives every net's parasitics; a new net has none, which
# leaves out a few femtofarads on a wire of a few micrometres.
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_4_eco.txt a]
source $::env(WINKLE_ROOT)/flow/eco_cells.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
source $::env(FASTROUTE_TCL)
source $::env(WINKLE_ROOT)/flow/hooks/pre_global_route.tcl

proc say {args} {
  puts $::report [join $args]
  puts [join $args]
}

# Puts a cell of the given master ahead of one load pin, at that pin's cell. Edits in the database
# reach the timer through its callbacks.
proc insert_cell {name master iterm location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  set driver_net [$iterm getNet]
  $iterm disconnect
  [$inst findITerm A] connect $driver_net
  [$inst findITerm Y] connect $net
  $iterm connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# Takes an inserted cell out again: its load returns to the net that it came from.
proc undo_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc worst_slack {delay} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The target is met with 2 ps to spare at the fast corner, for the few femtofarads above and the
# changed wires, so that sign-off reads at least 6 ps. A cell stands only if the endpoint keeps at
# least the setup guard, or its setup slack before the insertion if that was less, and no hold
# slack of the design drops below 0.
set hold_target 8.0
set setup_guard 15.0
# Smallest delay first, all in the regular threshold voltage. The delay cells are barred in the
# platform and freed here alone, as in the clock tree stage's hold repair.
set delay_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
  HB4xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

set hold_before [worst_slack min]
set setup_before [worst_slack max]
say [format "delay cells: before, setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]

global_route -start_incremental

set count 0
set touched [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
  # Endpoints are named before any edit, since an edit frees the paths that a search returned.
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 \
                  -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  if {[llength $ends] == 0} {
    break
  }
  set added 0
  foreach endpoint $ends {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      say "delay cells: output $endpoint left at [get_property [get_ports $endpoint] slack_min] ps"
      continue
    }
    if {[get_property $pin slack_min] >= $hold_target} {
      continue
    }
    set setup_floor [expr {min($setup_guard, [get_property $pin slack_max])}]
    set hold_floor [worst_slack min]
    set iterm [sta::sta_to_db_pin $pin]
    set driver_net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set location [list $x $y]
    set name eco_hold_$count
    insert_cell $name [lindex $delay_cells 0] $iterm $location
    set kept ""
    foreach cell $delay_cells {
      replace_cell [get_cells $name] $cell
      set slack [get_property [get_pins $endpoint] slack_min]
      if {[get_property [get_pins $endpoint] slack_max] < $setup_floor} {
        break
      }
      set kept $cell
      if {$slack >= $hold_target} {
        break
      }
    }
    if {$kept eq "" || [worst_slack min] < min($hold_floor, 0.0)} {
      # No cell keeps setup: the buffer goes again and the pin returns to its net.
      undo_buffer $name
      say [format "delay cells: %s left at %.1f ps, setup would drop under %.1f ps" $endpoint \
        [get_property [get_pins $endpoint] slack_min] $setup_floor]
      continue
    }
    replace_cell [get_cells $name] $kept
    dict set touched [$driver_net getName] 1
    dict set touched ${name}_net 1
    incr count
    incr added
    say [format "delay cells: %s %s ahead of %s, hold %.1f ps, setup %.1f ps" $name $kept $endpoint \
      [get_property [get_pins $endpoint] slack_min] [get_property [get_pins $endpoint] slack_max]]
  }
  say "delay cells: pass $pass, [llength $ends] endpoints under $hold_target ps, $added cells added"
  if {$added == 0} {
    break
  }
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
say [format "delay cells: after, setup WNS %.1f ps, hold WNS %.1f ps (new nets without wires)" \
  [worst_slack max] [worst_slack min]]

# SLEW BY DRIVE STRENGTH
# The ECO stage mends a net over 300 ps of slew by its driver's faster twin, which an SLVT driver
# does not have. Every net is routed again below, and in run r22 the integrity level's wire from
# an AO21x1 in SLVT to two loads came out at 335 ps against the 320 ps limit after it. The driver of
# each net still over 300 ps here takes the next drive strength of its cell, in its own threshold
# voltage, while hold through it keeps the guard; it may move in the legalization below, and its
# nets lose their wires with the new cells' nets.
set slew_guard 12.0
set_max_transition 300 [current_design]
set drive_steps {x1 x2 x3 x4 x5 x6 x8 x10 x12 x16}
set resized [dict create]
set slew_report $::env(REPORTS_DIR)/5_6_eco_hold_slew.txt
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
foreach name [lsort -unique $drivers] {
  set inst [get_cells $name]
  set master [get_property $inst ref_name]
  if {![regexp {^(.*)(x[0-9]+)(_ASAP7_75t_.*)$} $master -> stem drive suffix]} {
    say "slew: $name ($master) has no drive strength in its name, left"
    continue
  }
  set index [lsearch -exact $drive_steps $drive]
  set kept ""
  foreach step [lrange $drive_steps [expr {$index + 1}] end] {
    set bigger $stem$step$suffix
    if {$index < 0 || [[ord::get_db] findMaster $bigger] eq "NULL"} {
      continue
    }
    replace_cell [get_cells $name] $bigger
    if {[worst_through [get_cells $name] slack_min] < $slew_guard} {
      replace_cell [get_cells $name] $master
      continue
    }
    set kept $bigger
    break
  }
  if {$kept eq ""} {
    say "slew: $name ($master) has no stronger cell that keeps hold, left"
    continue
  }
  # Keyed by the database's name, which the legalization below reads.
  set db_inst [sta::sta_to_db_inst [get_cells $name]]
  dict set resized [$db_inst getName] $kept
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
  say "slew: $name $master to $kept"
}
say "slew: [llength [lsort -unique $drivers]] drivers of nets over 300 ps, [dict size $resized] resized"

# SLEW BY LOAD SPLIT
# A long wire to many loads stays slow whatever drives it. In run r23 a BUFx10 in SLVT with 119
# loads in u_stats read 341 ps here, and 330 ps at x12 after the full reroute. A net still over
# 300 ps after the drive step hands the half of its loads farther from its driver to a new BUFx12f
# at their centroid, so that each half has less load on a shorter wire. The buffer
# stands only while hold through it keeps the guard and setup at those loads keeps the setup
# guard or what it had, if less.
proc split_net {name master driver loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect [$driver getNet]
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $inst setPlacementStatus PLACED
}

set split_report $::env(REPORTS_DIR)/5_6_eco_hold_slew_split.txt
report_check_types -max_slew -violators > $split_report
set split_nets [dict create]
set source [open $split_report]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    dict set split_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
close $source
set split_count 0
foreach net_name [dict keys $split_nets] {
  set db_net [sta::sta_to_db_net [get_nets $net_name]]
  set driver ""
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set loads [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"]
  if {$driver eq "" || [llength $loads] < 4 || [$db_net getBTermCount] > 0 || [$db_net getSigType] ne "SIGNAL"} {
    say "slew: net $net_name has no driver cell or under 4 loads, left"
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set distances {}
  foreach pin $loads {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend distances [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $pin]
  }
  set far {}
  foreach item [lrange [lsort -integer -decreasing -index 0 $distances] 0 [expr {[llength $loads] / 2 - 1}]] {
    lappend far [lindex $item 1]
  }
  set setup_floor 1e30
  foreach pin $far {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set setup_floor [expr {min($setup_floor, $slack)}]
    }
  }
  set setup_floor [expr {min($setup_guard, $setup_floor)}]
  regexp {(_ASAP7_75t_.*)$} [[[$driver getInst] getMaster] getName] -> suffix
  set name eco_hold_split_$split_count
  set far_iterms {}
  foreach pin $far {
    lappend far_iterms [sta::sta_to_db_pin $pin]
  }
  split_net $name BUFx12f$suffix $driver $far_iterms
  set setup_after 1e30
  foreach pin $far {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set setup_after [expr {min($setup_after, $slack)}]
    }
  }
  if {$setup_after < $setup_floor || [worst_through [get_cells $name] slack_min] < $slew_guard} {
    undo_buffer $name
    say [format "slew: net %s left, a split would leave setup %.1f ps against %.1f" $net_name $setup_after \
      $setup_floor]
    continue
  }
  dict set touched [$db_net getName] 1
  dict set touched ${name}_net 1
  incr split_count
  say [format "slew: net %s split, %d of %d loads behind %s (BUFx12f%s), setup at them %.1f ps" $net_name \
    [llength $far] [llength $loads] $name $suffix $setup_after]
}
say "slew: [dict size $split_nets] nets still over 300 ps after the drive step, $split_count split"

# LEGALIZE
# Only the new and resized cells move: every other cell placed before stays locked while the
# placer runs. The fillers
# go only now, since the placer keeps the cells that it read when it first ran. The list of cells
# to lock is taken again after they are gone: locking the removed fillers through the list taken
# before wrote into freed entries of the instance table, and every later filler placement on the
# database then spun in one name lookup without end (run r15).
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]]
      && ![dict exists $resized [$inst getName]]} {
    lappend placed $inst
  }
}
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
# Two free sites either side of each new cell keep the access points of its neighbours' pins: with
# new cells abutting, the router stopped on a flop's scan enable pin without an access point
# (DRT-1231), on a net that the ECO had not touched.
set new_cells [get_cells -quiet eco_hold_*]
if {[llength $new_cells]} {
  set_placement_padding -instances $new_cells -left 2 -right 2
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE
# Each net that gained or lost a pin loses its wires, and the router joins it again.
# Wires of other nets that pass over a new cell on M1 or M2, or come down to one of those layers
# there, lie where the new pins need their access. The router keeps routed nets as they are for its
# first iterations, so those conflicts stayed open for two passes of 12 minutes each and ended in
# DRT-1231. These nets lose their wires too, and are routed again with the new ones, except clock
# nets, which keep the tree's wires, and nets of more than 50 pins.
proc wire_conflicts {boxes} {
  set block [ord::get_db_block]
  set found [dict create]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getITermCount] + [$net getBTermCount] > 50} {
      continue
    }
    $itr begin $wire
    set hit 0
    while {!$hit && [$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} {
          continue
        }
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
            set hit 1
            break
          }
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      dict set found [$net getName] 1
    }
  }
  return [dict keys $found]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set boxes {}
foreach cell $new_cells {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  lappend boxes [list [expr {[$box xMin] - 2 * $site_width}] [$box yMin] \
    [expr {[$box xMax] + 2 * $site_width}] [$box yMax]]
}
set crossing 0
foreach name [wire_conflicts $boxes] {
  if {![dict exists $touched $name]} {
    dict set touched $name 1
    incr crossing
  }
}
# Nets of the cells beside each new cell, within 1.5 um along its row and in the rows above and
# below, lose their wires as well. In the trial runs the router stopped with DRT-1231 on the scan
# enable pin of a flop next to the register behind a new cell, on a net that no edit had touched;
# a net whose wires are gone before the router starts gets its pins' access again with the new
# cells in place. Clock nets and nets of more than 50 pins keep their wires, as above.
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {round(1.5 * $dbu)}]
set windows {}
foreach cell $new_cells {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $row_height}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $row_height}]]
}
set beside 0
foreach inst [$block getInsts] {
  if {[string match eco_hold_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set near 0
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $touched [$net getName]] ||
        [$net getITermCount] + [$net getBTermCount] > 50} {
      continue
    }
    dict set touched [$net getName] 1
    incr beside
  }
}
# Every scan enable net loses its wires too. Each stop of the trial runs' router (DRT-1231) was
# at the scan enable pin of a scan flop on a net that no edit had touched, at the first pass that
# may rip up routed nets: at two different flops, one of them three times. The scan enable is held
# constant in functional mode and settles long before a shift, so its new wires cost no timing.
set scan_enable 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  dict set touched [$net getName] 1
  incr scan_enable
}
# Pins on which an earlier attempt's router stopped without an access point (flow/eco_retry.sh).
set access_file $::env(RESULTS_DIR)/5_6_eco_hold_pins.txt
set access 0
if {[file exists $access_file]} {
  set source [open $access_file]
  foreach pin_name [split [string trim [read $source]] \n] {
    if {$pin_name eq ""} {
      continue
    }
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]] eq "NULL"} {
      utl::error FLW 943 "No pin $pin_name in the database."
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] 1
      incr access
    }
  }
  close $source
}
say "delay cells: $count added, [dict size $touched] nets rerouted, $crossing of them for wires over the new cells, $beside for the cells beside them, $scan_enable scan enable nets, $access for pins where an earlier attempt stopped"
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# With HOLD_REROUTE = all, every signal and clock net loses its wires and keeps its guides, so the
# router starts with no routed net that a later pass could rip up. The three configurations above
# alone stopped on DRT-1231 in the third pass, each time at a pin of a net that the router had
# kept routed, up to 19 um from the nearest new cell (run r14).
if {[env_var_equals HOLD_REROUTE all]} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  say "delay cells: HOLD_REROUTE = all, the wires of $cleared nets taken off, guides kept"
} elseif {![env_var_equals HOLD_REROUTE local]} {
  utl::error FLW 944 "HOLD_REROUTE must be all or local."
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                         VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                         OR_SEED -or_seed} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend route_args $flag $::env($variable)
  }
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 941 "The hold ECO left unrouted nets."
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# The routed database is written without fill, and flow/eco_hold_fill.tcl fills it in a session of
# its own, as the flow's fill stage does.
orfs_write_db $::env(RESULTS_DIR)/5_6_eco_hold.odb
close $report
