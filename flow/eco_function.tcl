source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_release.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/5_1_eco_function.txt w]
source $::env(RESULTS_DIR)/5_0_eco_netlist.tcl
source $::env(WINKLE_ROOT)/flow/scan_insert.tcl
source $::env(WINKLE_ROOT)/flow/eco_route.tcl
source $::env(FASTROUTE_TCL)
source $::env(WINKLE_ROOT)/flow/hooks/pre_global_route.tcl

proc say {args} {
  puts $::report [join $args]
  puts [join $args]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A buffer that a repair put on a net has a name of its own; synthesis names its gates _N_.
proc repair_buffer {inst} {
  set name [$inst getName]
  set leaf [string range $name [expr {[string last / $name] + 1}] end]
  return [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![regexp {^_\d+_$} $leaf]}]
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# Timing as the released database left it, with the parasitics of its own extraction.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_0_release.spef
}
proc worst_slack {delay} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
say [format "released: setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack max] [worst_slack min]]

# Buffers with no load in the released database, such as the clock tree's dummy loads.
set unloaded_before [dict create]
foreach inst [$block getInsts] {
  if {[repair_buffer $inst]} {
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || ([$out getBTermCount] == 0 && [$out getITermCount] <= 1)} {
      dict set unloaded_before [$inst getName] 1
    }
  }
}
say "buffers without loads in the released database, kept: [dict size $unloaded_before]"

remove_fillers
global_route -start_incremental

set touched [dict create]
set new_insts {}
set released_cells 0
set released_flops 0

foreach path $eco_modules {
  # RELEASED GATES
  set prefix $path/
  set old_insts {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend old_insts $inst
    }
  }
  set old_set [dict create]
  foreach inst $old_insts {
    dict set old_set $inst 1
  }
  set old_flops {}
  foreach inst $old_insts {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend old_flops [list [center $inst] [[$inst findITerm CLK] getNet] [[$inst findITerm SE] getNet]]
    }
  }
  incr released_cells [llength $old_insts]
  incr released_flops [llength $old_flops]
  set module_center [mean_point [lmap inst $old_insts {center $inst}]]

  # PORT NETS
  # A bit's net is found by the parent's name, by the names of wires that buffers of synthesis joined
  # to it, or through the released gates on it. An input bit may reach the released gates through
  # a tree of repair buffers: each net of that tree that fed a released gate is a tap where a new
  # gate can take the bit, at the centre of the released gates it fed. An output bit is driven on
  # the net that the released driver drove, which repair buffers may carry on to the loads.
  set input_taps [dict create]
  set output_nets [dict create]
  set anchors [dict create]
  foreach {bit direction names released} [dict get $eco_ports $path] {
    if {$bit eq "clk"} {
      continue
    }
    set candidates {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        lappend candidates $net
      }
    }
    foreach {cell pin} $released {
      set inst [$block findInst $prefix$cell]
      if {$inst ne "NULL" && [set net [[$inst findITerm $pin] getNet]] ne "NULL"} {
        lappend candidates $net
      }
    }
    set candidates [lsort -unique $candidates]
    # A bit that no released gate read has no net, and a new gate that reads it stops the ECO below.
    if {[llength $candidates] == 0} {
      say "$path: no net for port bit $bit"
      continue
    }
    if {$direction eq "input"} {
      set roots {}
      foreach net $candidates {
        for {set depth 0} {$depth < 16} {incr depth} {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} {
            break
          }
          set inst [$driver getInst]
          if {!([repair_buffer $inst] || ([dict exists $old_set $inst] && [string match BUF* [[$inst getMaster] getName]]))} {
            break
          }
          set net [[$inst findITerm A] getNet]
        }
        lappend roots $net
      }
      set roots [lsort -unique $roots]
      if {[llength $roots] != 1} {
        utl::error FLW 951 "Input bit $bit of $path comes from [llength $roots] nets: [lmap net $roots {$net getName}]."
      }
      set taps {}
      set nets $roots
      while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set loads {}
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[dict exists $old_set $inst]} {
            lappend loads [center $inst]
          } elseif {[repair_buffer $inst]} {
            lappend nets [[$inst findITerm Y] getNet]
          }
        }
        if {[llength $loads] > 0} {
          lappend taps [list $net [mean_point $loads]]
        }
      }
      if {[llength $taps] == 0} {
        set taps [list [list [lindex $roots 0] $module_center]]
      }
      dict set input_taps $bit $taps
      dict set anchors $bit [mean_point [lmap tap $taps {lindex $tap 1}]]
    } else {
      set found ""
      foreach net $candidates {
        for {set depth 0} {$depth < 16} {incr depth} {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} {
            break
          }
          set inst [$driver getInst]
          if {[dict exists $old_set $inst]} {
            set found $net
            break
          }
          if {![repair_buffer $inst]} {
            break
          }
          set net [[$inst findITerm A] getNet]
        }
        if {$found ne ""} {
          break
        }
      }
      if {$found eq ""} {
        utl::error FLW 952 "Output bit $bit of $path has no released driver."
      }
      dict set output_nets $bit $found
      set loads {}
      foreach iterm [$found getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $old_set [$iterm getInst]]} {
          lappend loads [center [$iterm getInst]]
        }
      }
      dict set anchors $bit [expr {[llength $loads] ? [mean_point $loads] : $module_center}]
    }
  }

  # SCAN CHAINS
  # Each run of released flops in a chain is cut out, with the flop or buffer before it and the one
  # after it, and the new flops are stitched into the runs.
  set chain_order [dict create]
  set runs {}
  dict for {clock range} $::scan_chains {
    lassign $range first count
    for {set chain $first} {$chain < $first + $count} {incr chain} {
      set flops [scan_trace $chain]
      dict set chain_order $chain $clock
      set before [$block findInst scan_in_buffer_$chain]
      set run {}
      foreach inst [concat $flops [list [$block findInst scan_out_buffer_$chain]]] {
        if {[dict exists $old_set $inst]} {
          lappend run [center $inst]
          continue
        }
        if {[llength $run] > 0} {
          lappend runs [list $chain [$before getName] [$inst getName] [mean_point $run] [llength $run]]
          set run {}
        }
        set before $inst
      }
    }
  }

  # REMOVAL
  foreach inst $old_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        touch $net
      }
    }
    odb::dbInst_destroy $inst
  }
  set removed_nets 0
  foreach net [$block getNets] {
    if {[string first $prefix [$net getName]] == 0 && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
      incr removed_nets
    }
  }

  # NEW GATES
  # Flops are created as their scan twins, as the floorplan stage swaps them.
  set cells [dict get $eco_cells $path]
  set new_flops {}
  set pins_of [dict create]
  set created [dict create]
  foreach {name master pins} $cells {
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
      set master SDF${edge}x${drive}_ASAP7_75t_$vt
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $prefix$name]
    if {$inst eq "NULL"} {
      utl::error FLW 954 "Cannot create $prefix$name as $master."
    }
    lappend new_insts $inst
    if {[string match SDF* $master]} {
      lappend new_flops $inst
    }
    dict set pins_of $inst $pins
    foreach {pin kind wire} $pins {
      set iterm [$inst findITerm $pin]
      if {$kind eq "net"} {
        if {![dict exists $created $wire]} {
          set net_name $prefix$wire
          if {[$block findNet $net_name] ne "NULL"} {
            set net_name ${prefix}eco_$wire
          }
          dict set created $wire [odb::dbNet_create $block $net_name]
        }
        $iterm connect [dict get $created $wire]
      } elseif {[$iterm isOutputSignal]} {
        if {![dict exists $output_nets $wire]} {
          utl::error FLW 955 "$prefix$name drives $wire, an output of $path without a net."
        }
        $iterm connect [dict get $output_nets $wire]
      }
    }
  }

  # PLACEMENT AT THE CENTROID
  # Each new gate starts at the centre of the module. It then moves, ten times over, to the centre
  # of what it connects to: the port bits at their anchors and the other new gates where they are.
  foreach inst $new_insts {
    dict set location $inst $module_center
  }
  set members [dict create]
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string first $prefix [$net getName]] == 0} {
        dict lappend members $net $inst
      }
    }
  }
  for {set round 0} {$round < 10} {incr round} {
    foreach inst $new_insts {
      set points {}
      foreach {pin kind wire} [dict get $pins_of $inst] {
        if {$kind eq "port"} {
          if {$wire ne "clk"} {
            lappend points [dict get $anchors $wire]
          }
          continue
        }
        foreach other [dict get $members [[$inst findITerm $pin] getNet]] {
          if {$other ne $inst} {
            lappend points [dict get $location $other]
          }
        }
      }
      if {[llength $points] > 0} {
        dict set location $inst [mean_point $points]
      }
    }
  }
  foreach inst $new_insts {
    lassign [dict get $location $inst] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }

  # INPUT BITS, CLOCK AND SCAN ENABLE
  # Each new load takes the nearest tap of its input bit, and each new flop the clock and scan
  # enable nets of the nearest released flop.
  foreach inst $new_insts {
    set here [center $inst]
    foreach {pin kind wire} [dict get $pins_of $inst] {
      if {$kind ne "port"} {
        continue
      }
      set iterm [$inst findITerm $pin]
      if {$wire eq "clk"} {
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[dict exists $output_nets $wire]} {
        $iterm connect [dict get $output_nets $wire]
        continue
      }
      if {![dict exists $input_taps $wire]} {
        utl::error FLW 956 "[$inst getName] reads $wire, an input of $path without a net."
      }
      set best ""
      foreach tap [dict get $input_taps $wire] {
        set gap [distance $here [lindex $tap 1]]
        if {$best eq "" || $gap < $best_gap} {
          set best [lindex $tap 0]
          set best_gap $gap
        }
      }
      $iterm connect $best
      touch $best
    }
  }
  foreach inst $new_flops {
    set here [center $inst]
    set best ""
    foreach flop $old_flops {
      set gap [distance $here [lindex $flop 0]]
      if {$best eq "" || $gap < $best_gap} {
        set best $flop
        set best_gap $gap
      }
    }
    [$inst findITerm CLK] connect [lindex $best 1]
    [$inst findITerm SE] connect [lindex $best 2]
    touch [lindex $best 1]
    touch [lindex $best 2]
  }

  # SCAN STITCH
  # Each new flop joins the nearest run of released flops that has room, and each run is walked
  # from the cell before it to the nearest flop not yet taken. A run takes at most one flop more
  # than it lost, so that no chain grows by more than its share.
  set members_of_run [dict create]
  set room {}
  foreach run $runs {
    lappend room [expr {[lindex $run 4] + 1}]
  }
  foreach inst $new_flops {
    set here [center $inst]
    set best ""
    for {set index 0} {$index < [llength $runs]} {incr index} {
      set gap [distance $here [lindex $runs $index 3]]
      if {[lindex $room $index] > 0 && ($best eq "" || $gap < $best_gap)} {
        set best $index
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      utl::error FLW 959 "No scan chain run has room for [$inst getName]."
    }
    lset room $best [expr {[lindex $room $best] - 1}]
    dict lappend members_of_run $best $inst
  }
  for {set index 0} {$index < [llength $runs]} {incr index} {
    lassign [lindex $runs $index] chain before_name after_name
    set before [$block findInst $before_name]
    set after [$block findInst $after_name]
    set left [expr {[dict exists $members_of_run $index] ? [dict get $members_of_run $index] : {}}]
    set net [[$before findITerm [expr {[string match scan_in_buffer_* $before_name] ? "Y" : "QN"}]] getNet]
    set here [center $before]
    while {[llength $left] > 0} {
      set best ""
      foreach inst $left {
        set gap [distance $here [center $inst]]
        if {$best eq "" || $gap < $best_gap} {
          set best $inst
          set best_gap $gap
        }
      }
      set left [lsearch -all -inline -not -exact $left $best]
      [$best findITerm SI] connect $net
      touch $net
      set net [[$best findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$best getName]_scan"]
        [$best findITerm QN] connect $net
      }
      set here [center $best]
    }
    set iterm [$after findITerm [expr {[string match scan_out_buffer_* $after_name] ? "A" : "SI"}]]
    $iterm disconnect
    $iterm connect $net
    touch $net
  }

  say [format "%s: %d released cells (%d flops) and %d of their nets removed, %d cells (%d flops) added" \
    $path [llength $old_insts] [llength $old_flops] $removed_nets [expr {[llength $cells] / 3}] [llength $new_flops]]
  say [format "%s: %d scan chain runs restitched" $path [llength $runs]]
}

# UNLOADED REPAIR BUFFERS
# Only buffers that the removal of released gates left without loads go. Buffers that had no load
# in the released database stay: the clock tree's dummy loads (clkload*) are such buffers, and ten
# of them were removed with the three hold buffers in run r19.
set removed_buffers 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![repair_buffer $inst] || [dict exists $unloaded_before [$inst getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && ([$out getBTermCount] > 0 || [$out getITermCount] > 1)} {
      continue
    }
    touch [[$inst findITerm A] getNet]
    if {$out ne "NULL"} {
      dict unset touched [$out getName]
      odb::dbNet_destroy $out
    }
    odb::dbInst_destroy $inst
    incr removed_buffers
    set again 1
  }
}
say "repair buffers left without loads and removed: $removed_buffers"
global_connect

# LEGALIZATION
# Every released cell is locked, so that only the new ones move.
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::new_set $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set new_set [dict create]
set start [dict create]
foreach inst $new_insts {
  dict set new_set $inst 1
  dict set start $inst [center $inst]
}
legalize

# TIMING REPAIR OF THE NEW GATES
# Released cells and every net that reaches one are held as they are, so repair sizes the new gates
# and buffers only the nets between them. A net shared with a held cell can't be buffered: the
# resizer stopped with RSZ-3009 on a new flop's output that also feeds the next flop of its chain.
# The repair runs twice: on placement parasitics here, and on the global route of the changed nets
# below. Placement parasitics alone read the new gates' paths at +6.6 ps, where the routed
# extraction of the same placement read -110.7 ps (run r19): the new nets, routed round the
# released wiring, came out with two to three times the wire capacitance of the estimate.
proc repair_new_gates {label margin} {
  set block [ord::get_db_block]
  set held_insts {}
  set held_set [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $::new_set $inst]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
      dict set held_set $inst 1
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set only_new [expr {[$net getBTermCount] == 0}]
    foreach iterm [$net getITerms] {
      if {![dict exists $::new_set [$iterm getInst]]} {
        set only_new 0
        break
      }
    }
    if {!$only_new} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  say [format "new gates before repair: setup WNS %.1f ps, hold WNS %.1f ps (%s)" \
    [worst_slack max] [worst_slack min] $label]
  repair_design -slew_margin 10 -cap_margin 10
  # Pin swaps, gate clones and buffer removal disconnect pins of held nets, which stops the session
  # (ODB-0372 with a margin of 50 ps, run r19); sizes, threshold voltages and new buffers do not.
  repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin 10
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $::new_set $inst] && ![dict exists $held_set $inst]} {
      dict set ::new_set $inst 1
      dict set ::start $inst [center $inst]
      lappend ::new_insts $inst
      incr added
    }
  }
  legalize
  say [format "repair of the new gates: %d cells added, setup WNS %.1f ps, hold WNS %.1f ps (%s)" \
    $added [worst_slack max] [worst_slack min] $label]
}
estimate_parasitics -placement
repair_new_gates "placement parasitics" 0

# NETS TO ROUTE
# Every net of a new cell, the nets whose wires cross a new cell on M1 or M2, and the nets of the
# cells beside the new ones lose their wires (see flow/eco_route.tcl).
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      touch $net
    }
  }
}
set touched_by_edit [dict size $touched]
set crossing [eco_touch_crossing $new_insts touched]
set beside [eco_touch_beside $new_insts touched]
set access [eco_touch_access $::env(RESULTS_DIR)/5_2_eco_function_pins.txt touched]
set cleared 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
say "nets rerouted: $touched_by_edit of the edit, $crossing with wires over new cells, $beside of the cells beside them, $access where an earlier attempt stopped; $cleared of them had wires"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_function.rpt

# The global route of the changed nets, repair on its parasitics, and the global route of what
# that repair changed. On the placement of run r19 the global route read the worst new path at
# -63.5 ps and the routed extraction at -110.7 ps, so the repair here holds the new paths
# ECO_SETUP_MARGIN ps above zero (50 from flow/release_1_1.mk), for a gap of 47 ps.
if {![env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
  utl::error FLW 959 "ECO_SETUP_MARGIN is not set."
}
estimate_parasitics -global_routing
global_route -start_incremental
repair_new_gates "global route parasitics" $::env(ECO_SETUP_MARGIN)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_function_repair.rpt
estimate_parasitics -global_routing
say [format "new gates after the global route of the repair: setup WNS %.1f ps, hold WNS %.1f ps (global route parasitics)" \
  [worst_slack max] [worst_slack min]]

# DISPLACEMENT
set moved 0
set total 0.0
set largest 0.0
set out [open $::env(REPORTS_DIR)/5_1_eco_cells.tsv w]
puts $out "cell\tmaster\tx_um\ty_um\tdisplacement_um"
foreach inst $new_insts {
  set here [center $inst]
  set gap [expr {[distance $here [dict get $start $inst]] / double($dbu)}]
  if {$gap > 0} {
    incr moved
  }
  set total [expr {$total + $gap}]
  set largest [expr {max($largest, $gap)}]
  puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex $here 0] / double($dbu)}] [expr {[lindex $here 1] / double($dbu)}] $gap]
}
close $out
say [format "legalization: %d of %d new cells moved from their centroid, mean %.2f um, largest %.2f um" \
  $moved [llength $new_insts] [expr {$total / [llength $new_insts]}] $largest]

# CHAIN REPORT
set lines {}
dict for {chain clock} $chain_order {
  set flops [scan_trace $chain]
  lappend lines [join [list $chain $clock [llength $flops] [expr {[llength $flops] % 2 ? "inverted" : "true"}] \
                         [[lindex $flops 0] getName] [[lindex $flops end] getName]] \t]
}
set out [open $::env(REPORTS_DIR)/4_scan_chains.tsv w]
puts $out "chain\tclock\tflops\tpolarity\tfirst\tlast"
puts $out [join $lines \n]
close $out

if {[env_var_equals ECO_STOP global_route]} {
  # ECO_STOP = global_route judges the ECO at global route, without the detailed route.
  orfs_write_db $::env(RESULTS_DIR)/5_1_eco_function_grt.odb
  close $report
  exit
}

# With ECO_REROUTE = all, every other signal and clock net loses its wires too and keeps its
# guides, so that the router starts with no routed net that a later pass could rip up. The local
# reroute above (ECO_REROUTE = local) stopped on DRT-1231 at pins of untouched nets in two attempts
# on the base (run r17), as the hold trials did in run r14; the full reroute on the released guides
# routed clean in runs r15 and r16. The wires come off after the incremental global route, so that
# it works on the changed nets alone and every other net keeps its released guide.
if {[env_var_equals ECO_REROUTE all]} {
  set all_cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr all_cleared
    }
  }
  say "ECO_REROUTE = all: the wires of $all_cleared more nets taken off, their guides kept"
} elseif {![env_var_equals ECO_REROUTE local]} {
  utl::error FLW 958 "ECO_REROUTE must be all or local."
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_function_drc.rpt -verbose 1]
foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                         VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                         OR_SEED -or_seed} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend route_args $flag $::env($variable)
  }
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 957 "The functional ECO left unrouted nets."
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_function_antennas.log

# Filler cells go in by flow/eco_function_fill.tcl, in a session of its own.
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_function.odb
close $report
