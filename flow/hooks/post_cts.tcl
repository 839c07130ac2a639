source $::env(WINKLE_ROOT)/flow/hooks/channels.tcl

# Nets below root that end in registers, following buffers only so the phase stays the same
proc clock_leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set has_register 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
          set has_register 1
        }
      }
      if {$has_register} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

# CLOCK PINS LEFT OFF BY THE TREE
# See clock_pins.tcl. The register-file pins that pre_cts.tcl took off are not recorded, and come
# back below.
source $::env(WINKLE_ROOT)/flow/hooks/clock_pins.tcl
utl::info FLW 963 "[rehang_clock_pins] clock pins left on no net by the tree were hung again."

# REGISTER-FILE CLOCK PINS
# Each macro port's clock gate joins a net of its own clock three buffer stages above the register
# leaves, the one whose driver stands nearest to it. Hung on a leaf, a register file was clocked up
# to 74 ps after its registers, on top of the 50 ps hold its inputs need, and every input took
# about five hold buffers. Two stages early served while the macro pins hung on the tree directly
# (r06, r07); the gate adds about one buffer's delay, so it goes one stage higher. The write
# registers still have most of a period to reach the macro, and the read data gains the same time.
set macro_clock_levels 3

proc clock_net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set block [ord::get_db_block]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set best ""
  foreach leaf [clock_leaf_nets [$block findNet $net_name]] {
    set net [clock_net_above $leaf $macro_clock_levels]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    utl::error FLW 922 "No register leaf of $net_name for $inst_name/$pin_name."
  }
  $iterm connect [lindex $best 1]
}
utl::info FLW 923 "Hung [llength $::macro_clock_pins] register-file clock pins $macro_clock_levels stages above the register leaves."

# Buffers between a clock port and the root of its tree
proc delay_clock_root {port_name count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set net [[$block findBTerm $port_name] getNet]
  set root [lindex [$net getITerms] 0]
  set location [[$root getInst] getLocation]
  for {set index 0} {$index < $count} {incr index} {
    set name ${port_name}_delay_[incr ::clock_delay_count]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
  }
}

# PORT BUDGETS FROM THE TREE
# SDC_FILE is unset by this stage, so the flow SDC comes in under its own variable.
set ::clock_tree_built 1
source $::env(WINKLE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CFG_CLK TO DL_CLK
# The tree builder balances each clock alone, and the small cfg_clk tree comes out about 170 ps
# ahead of dl_clk, which shows up as hold misses on every crossing. Buffers are added at the
# cfg_clk root until its mean register latency at the slow corner meets that of dl_clk.
set ::clock_delay_count 0
set target [mean_clock_arrival dl_clk slow]
set start [mean_clock_arrival cfg_clk slow]
delay_clock_root cfg_clk 1
estimate_parasitics -placement
set step [expr {[mean_clock_arrival cfg_clk slow] - $start}]
set more [expr {max(0, round(($target - $start) / $step) - 1)}]
delay_clock_root cfg_clk $more
estimate_parasitics -placement
utl::info FLW 925 [format "cfg_clk root delayed by %d buffers, mean latency %.1f ps against %.1f ps for dl_clk." \
  [expr {$more + 1}] [mean_clock_arrival cfg_clk slow] $target]
source $::env(WINKLE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT REGISTERS NEAR THE MEAN
# Sign-off holds every register on a port path within 5% of the period of its clock's mean
# arrival, at every corner. The tree builder balances all sinks alike: in r07 four read-data
# registers by the south macros, which drive the network-layer outputs, came 66 ps after the
# mean of dl_clk at the slow corner, and a test of this step on r07's tree found input registers
# behind clock gates up to 55 ps early. A port register more than 45% of the limit from the mean
# is mended in up to two rounds: a late one on a leaf of the ungated tree moves to the nearest
# leaf net within 40 um whose registers arrive within 20% of the limit of the mean; an early one,
# gated or not, gets a buffer of its own ahead of its clock pin.
proc port_register_insts {} {
  set found {}
  foreach pin [get_fanout -from [all_inputs] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      dict set found [sta::sta_to_db_inst [$pin instance]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set found [sta::sta_to_db_inst [$pin instance]] 1
    }
  }
  return [dict keys $found]
}

proc balance_port_registers {clock_name corner} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {0.05 * [get_property [get_clocks $clock_name] period]}]
  set registers [port_register_insts]
  set moved 0
  set delayed 0
  set kept 0
  for {set round 0} {$round < 2} {incr round} {
    lassign [::clock_arrival::measure $clock_name] name pins means
    set mean [sta::time_sta_ui [dict get $means $corner]]
    # clock pin name in the database -> {arrival, STA pin}
    set arrival {}
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      dict set arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        [list [sta::time_sta_ui [dict get $corners $corner]] $pin]
    }
    # Leaf nets of the ungated tree, with the mean arrival of their registers and their driver
    set leaves {}
    foreach net [clock_leaf_nets [[$block findBTerm $clock_name] getNet]] {
      set times {}
      foreach iterm [$net getITerms] {
        set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $arrival $key]} {
          lappend times [lindex [dict get $arrival $key] 0]
        }
      }
      if {[llength $times]} {
        set box [[[$net getFirstOutput] getInst] getBBox]
        dict set leaves [$net getName] [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
          [$box xMin] [$box yMin]]
      }
    }
    set kept 0
    foreach inst $registers {
      set clock_pin [$inst findITerm CLK]
      set key "[$inst getName]/CLK"
      if {$clock_pin eq "NULL" || ![dict exists $arrival $key]} {
        continue
      }
      set time [lindex [dict get $arrival $key] 0]
      set offset [expr {$time - $mean}]
      if {abs($offset) <= 0.45 * $limit} {
        continue
      }
      set net [$clock_pin getNet]
      lassign [$inst getLocation] x y
      if {$offset < 0} {
        set name port_skew_[incr ::port_skew_count]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        $clock_pin disconnect
        $clock_pin connect $output
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr delayed
        continue
      }
      set best ""
      if {[dict exists $leaves [$net getName]]} {
        dict for {net_name leaf} $leaves {
          lassign $leaf leaf_time leaf_x leaf_y
          if {abs($leaf_time - $mean) > 0.2 * $limit} {
            continue
          }
          set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
          if {$distance <= 40 * $dbu && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $net_name]
          }
        }
      }
      if {$best eq ""} {
        incr kept
        continue
      }
      $clock_pin disconnect
      $clock_pin connect [$block findNet [lindex $best 1]]
      incr moved
    }
    estimate_parasitics -placement
  }
  utl::info FLW 926 [format "%s: %d port registers moved to leaves near the mean of %.1f ps, %d delayed by a buffer, %d late ones left." \
    $clock_name $moved $mean $delayed $kept]
}

set ::port_skew_count 0
foreach clock_name {dl_clk cfg_clk fab_clk} {
  balance_port_registers $clock_name slow
}

# SCAN MODE NET
# Held constant by the constraints, the scan_mode net is never repaired, and its wire to the
# three reset synchronizers reached a slew of 0.60 ns against the 0.32 ns limit (r06). It is
# freed from here on, so that this repair and the one at global route buffer it. Freed before
# placement, it let the resizer grow preplaced registers in the channels into each other.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $::env(SLEW_MARGIN)

# SCAN CHAINS BY CLOCK LEAF
source $::env(WINKLE_ROOT)/flow/scan_insert.tcl
scan_reorder $::env(REPORTS_DIR)/4_scan_chains.tsv
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper -setup
# The platform bars every *xp* cell, the delay cells among them. Freed for hold repair alone,
# one delay cell stands for several buffers ahead of each register-file input, which needs 50 ps
# of hold.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# LEGALIZE
utl::info FLW 924 "Fenced [fence_channel_cells] cells in the macro channels."
detailed_placement
check_placement -verbose
unfence_channels
estimate_parasitics -placement

# CLOCK PIN CHECK
utl::info FLW 965 "[check_clock_pins] clock pins recorded before the tree are on a net."
