source $::env(WINKLE_ROOT)/flow/hooks/channels.tcl

# CLOCK WIRE ESTIMATE
# The platform rates clock wires at 51 ohm/um. The tree runs on M5, which has 19.
set_wire_rc -clock -layer M5

# REGISTER-FILE CLOCK PINS
# Left on the net, the register files get a macro tree of their own, clocked well ahead of the
# registers around them. Each macro port is clocked through a clock gate of its own, whose clock
# pin is taken off here and hung on the register tree afterwards, together with the gate and the
# macro pin behind it. A macro pin on a clock net directly is taken off the same way.
# The RTL gate is an ICGx1, which reached 329 ps of slew at SS on the wire to its macro pin after
# global route (r08), and clock nets get no slew repair. Each gate of a macro pin takes an ICGx3.
set ::macro_clock_pins {}
set macro_gate_cell ICGx3_ASAP7_75t_L
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      replace_cell [[$driver getInst] getName] $macro_gate_cell
      set iterm [[$driver getInst] findITerm CLK]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
    }
    lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 920 "Took [llength $::macro_clock_pins] register-file clock pins off the clock nets."

# CHANNEL FENCES
# After placement the read registers are no longer FIRM, which is what fence_channels picks.
# Every cell inside a channel is marked FIRM while the fences are drawn, then released. Old
# fences go first, since a region of the same name cannot be created twice.
proc fence_channel_cells {} {
  unfence_channels
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set marked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $::floorplan(channels) {
      lassign [lmap value $channel {expr {round($value * $dbu)}}] x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $inst setPlacementStatus FIRM
        lappend marked $inst
        break
      }
    }
  }
  fence_channels
  foreach inst $marked {
    $inst setPlacementStatus PLACED
  }
  return [llength $marked]
}

utl::info FLW 921 "Fenced [fence_channel_cells] cells in the macro channels."

# CLOCK PINS BEFORE THE TREE
# Recorded after the register-file pins are taken off, for the rehang and check after the tree.
source $::env(WINKLE_ROOT)/flow/hooks/clock_pins.tcl
utl::info FLW 960 "Recorded [record_clock_pins] clock pins of registers, clock gates and latches."
