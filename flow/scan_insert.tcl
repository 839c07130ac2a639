# Chains by clock port: first scan_in bit and chain count
set ::scan_chains {dl_clk {0 20} cfg_clk {20 2} fab_clk {22 2}}
set ::scan_stripe_um 8.1
set ::scan_pair_um 20
set ::scan_buffer BUFx2_ASAP7_75t_L

# The scan flop has two more pins than the plain one, so odb cannot swap the master in place.
# The flop is rebuilt under its own name with its nets.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
      set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
      if {$scan_master eq "NULL"} {
        utl::error FLW 901 "No scan flop replaces $master at [$inst getName]."
      }
      set name [$inst getName]
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $scan_master $name]
      foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
      }
      incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      utl::error FLW 902 "[$inst getName] is a $master, which has no scan twin."
    }
  }
  utl::info FLW 903 "Swapped $swapped flops to scan flops."
}

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Instances that drive a pin, through buffers and inverters
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Flops whose data input a flop output reaches, through buffers and inverters
proc scan_sinks {inst} {
  set sinks {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

proc scan_connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# A chain buffer starts at its port, pulled inside the core; detailed placement legalizes it.
proc scan_add_buffer {name input output port} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer] $name]
  scan_connect $inst A $input
  scan_connect $inst Y $output
  set pin [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_stitch {report} {
  set block [ord::get_db_block]
  set stripe [expr {round($::scan_stripe_um * [$block getDbUnitsPerMicron])}]
  set ::scan_entry [dict create]

  # FLOPS BY CLOCK
  set domains [dict create]
  set domain_of [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan_clock_port [$inst findITerm CLK]]
    if {![dict exists $::scan_chains $clock]} {
      utl::error FLW 904 "[$inst getName] is clocked from '$clock', which has no scan chains."
    }
    set box [$inst getBBox]
    set row [expr {([$box yMin] + [$box yMax]) / 2 / $stripe}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    dict lappend domains $clock [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    dict set domain_of $inst $clock
  }

  # ORDER AND CUT
  # A flop fed from a port or another clock is followed by the flop it feeds, when that one is
  # close, and no chain ends on such a flop. So no chain ends on the first stage of a synchronizer.
  set lines {}
  dict for {clock entries} $domains {
    lassign [dict get $::scan_chains $clock] first count
    set order {}
    set placed [dict create]
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
      set inst [lindex $entry 2]
      if {[dict exists $placed $inst]} {
        continue
      }
      lappend order $inst
      dict set placed $inst 1
      set source [scan_source [$inst findITerm D]]
      if {$source ne "port" && ($source eq "" || ![dict exists $domain_of $source]
                                || [dict get $domain_of $source] eq $clock)} {
        continue
      }
      set sinks {}
      set box [$inst getBBox]
      foreach sink [scan_sinks $inst] {
        set sink_box [$sink getBBox]
        set distance [expr {abs([$sink_box xMin] - [$box xMin]) + abs([$sink_box yMin] - [$box yMin])}]
        if {[dict exists $domain_of $sink] && [dict get $domain_of $sink] eq $clock
            && ![dict exists $placed $sink] && $distance < $::scan_pair_um * [$block getDbUnitsPerMicron]} {
          lappend sinks $sink
        }
      }
      if {[llength $sinks] == 1} {
        lappend order [lindex $sinks 0]
        dict set placed [lindex $sinks 0] 1
        dict set ::scan_entry $inst 1
      } else {
        dict set ::scan_entry $inst 0
      }
    }

    set total [llength $order]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
      set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
      set end [expr {$start + $length - 1}]
      # The cut moves on past every flop fed from a port or another clock, since two of them can
      # stand together. The last chain moves its last plain flop to its end instead.
      while {$end < $total - 1 && [dict exists $::scan_entry [lindex $order $end]]} {
        incr end
      }
      set flops [lrange $order $start $end]
      for {set index [expr {[llength $flops] - 1}]} {$index > 0} {incr index -1} {
        if {![dict exists $::scan_entry [lindex $flops $index]]} {
          break
        }
      }
      if {$index < [llength $flops] - 1} {
        set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
      }
      scan_wire [expr {$first + $chain}] $flops
      lappend lines [list [expr {$first + $chain}] $clock [llength $flops] \
                       [expr {[llength $flops] % 2 ? "inverted" : "true"}] \
                       [[lindex $flops 0] getName] [[lindex $flops end] getName]]
      set start [expr {$end + 1}]
    }
  }

  set out [open $report w]
  puts $out "chain\tclock\tflops\tpolarity\tfirst\tlast"
  foreach line [lsort -integer -index 0 $lines] {
    puts $out [join $line \t]
  }
  close $out
  utl::info FLW 905 "Stitched [llength $lines] scan chains, listed in $report."
}

proc scan_wire {chain flops} {
  set block [ord::get_db_block]

  # CHAIN INPUT
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $port_net
  }
  set first_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  scan_add_buffer scan_in_buffer_$chain $port_net $first_net $port
  scan_connect [lindex $flops 0] SI $first_net

  # FLOP TO FLOP
  set enable [[$block findBTerm scan_en] getNet]
  set previous ""
  foreach inst $flops {
    scan_connect $inst SE $enable
    if {$previous ne ""} {
      set net [[$previous findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$previous getName]_scan"]
        scan_connect $previous QN $net
      }
      scan_connect $inst SI $net
    }
    set previous $inst
  }

  # CHAIN OUTPUT
  # The RTL ties scan_out low. The tie cell goes once nothing else reads it.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $port connect $out_net
  set last_net [[$previous findITerm QN] getNet]
  if {$last_net eq "NULL"} {
    set last_net [odb::dbNet_create $block "[$previous getName]_scan"]
    scan_connect $previous QN $last_net
  }
  scan_add_buffer scan_out_buffer_$chain $last_net $out_net $port
}

# Loads of a net, through buffers
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match scan_out_buffer_* [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
        dict set ::scan_path_buffers [$inst getName] 1
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Flops of a chain in order, from its input buffer to its output buffer
proc scan_trace {chain} {
  set block [ord::get_db_block]
  set net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set end [$block findInst scan_out_buffer_$chain]
  set flops {}
  while {1} {
    set next ""
    foreach iterm [scan_loads $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      } elseif {[$iterm getInst] eq $end} {
        return $flops
      }
    }
    if {$next eq "" || [llength $flops] > 100000} {
      utl::error FLW 930 "Scan chain $chain breaks after [llength $flops] flops."
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

# CHAIN ORDER BY CLOCK LEAF
# Once the tree is built, the flops of each chain are regrouped by the leaf net that clocks
# them, each leaf taken where the chain first reaches it and its flops kept in chain order. A
# hop inside a leaf sees almost no skew, so hold buffers are needed only between leaves. A flop
# fed from a port or another clock keeps the flop it feeds behind it, and the first and last
# flops stay in place, so no chain ends on the first stage of a synchronizer.
proc scan_reorder {report} {
  set block [ord::get_db_block]
  set ::scan_path_buffers [dict create]
  set lines {}
  set hops_before 0
  set hops_after 0
  dict for {clock range} $::scan_chains {
    lassign $range first count
    for {set chain $first} {$chain < $first + $count} {incr chain} {
      set flops [scan_trace $chain]

      set units {}
      for {set index 1} {$index < [llength $flops] - 1} {incr index} {
        set inst [lindex $flops $index]
        set follower [lindex $flops [expr {$index + 1}]]
        set source [scan_source [$inst findITerm D]]
        set entry [expr {$source eq "port" || ($source ne "" && [string match SDF* [[$source getMaster] getName]]
                          && [scan_clock_port [$source findITerm CLK]] ne $clock)}]
        if {$entry && $index + 1 < [llength $flops] - 1 && $follower in [scan_sinks $inst]} {
          lappend units [list $inst $follower]
          incr index
        } else {
          lappend units [list $inst]
        }
      }

      set groups [dict create]
      foreach unit $units {
        dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
      }
      set order [list [lindex $flops 0]]
      dict for {leaf members} $groups {
        foreach unit $members {
          lappend order {*}$unit
        }
      }
      lappend order [lindex $flops end]

      set previous ""
      foreach inst $order {
        if {$previous ne ""} {
          set iterm [$inst findITerm SI]
          set net [[$previous findITerm QN] getNet]
          if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        set previous $inst
      }

      foreach list [list $flops $order] counter {hops_before hops_after} {
        for {set index 1} {$index < [llength $list]} {incr index} {
          if {[[[lindex $list $index] findITerm CLK] getNet] ne [[[lindex $list [expr {$index - 1}]] findITerm CLK] getNet]} {
            incr $counter
          }
        }
      }
      lappend lines [list $chain $clock [llength $order] [expr {[llength $order] % 2 ? "inverted" : "true"}] \
                       [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
  }

  # Buffers on the old scan paths that are left with no load
  set removed 0
  set again 1
  while {$again} {
    set again 0
    dict for {name unused} $::scan_path_buffers {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || ([llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1)} {
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
      }
    }
  }

  set out [open $report w]
  puts $out "chain\tclock\tflops\tpolarity\tfirst\tlast"
  foreach line $lines {
    puts $out [join $line \t]
  }
  close $out
  utl::info FLW 931 "Scan chains regrouped by clock leaf: $hops_before hops between leaves before, $hops_after after; $removed unloaded buffers removed."
}
