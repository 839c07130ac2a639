source $::env(FLOORPLAN_DIR)/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Registers one hop from a pin, through buffers, inverters and simple gates
proc preplace_flops_from {net} {
  set flops {}
  set nets [list $net]
  for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
          lappend flops $inst
        } elseif {![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $flops]
}

proc preplace_flops_to {net} {
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

# Row segments with the cells already in them, for a small legalizer: global placement diverges
# on stacks of fixed cells, and detailed placement cannot run while most cells are unplaced.
set ::preplace_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::preplace_rows [list $row [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth]]
  set ::preplace_used($row) {}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "NONE"} {
    set box [$inst getBBox]
    foreach entry $::preplace_rows {
      lassign $entry row x0 y0 x1
      if {$y0 == [$box yMin] && [$box xMax] > $x0 && [$box xMin] < $x1} {
        lappend ::preplace_used($row) [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# The cell goes to the free site nearest (x, y) in a row that lies between low and high.
proc preplace {inst x y low high} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  foreach entry $::preplace_rows {
    lassign $entry row x0 y0 x1 site
    set dy [expr {abs($y0 - $y)}]
    if {$y0 < $low || $y0 + $height > $high || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    set start $x0
    foreach used [concat [lsort -integer -index 0 $::preplace_used($row)] [list [list $x1 $x1]]] {
      lassign $used used0 used1
      if {$used0 - $start >= $width} {
        set cx [expr {min(max($x, $start), $used0 - $width)}]
        set cx [expr {$x0 + (($cx - $x0 + $site - 1) / $site) * $site}]
        if {$cx + $width <= $used0} {
          set cost [expr {$dy + abs($cx - $x)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $cx $y0]
          }
        }
      }
      set start [expr {max($start, $used1)}]
    }
  }
  if {$best eq ""} {
    utl::error FLW 913 "No free row site for [$inst getName]."
  }
  lassign $best cost row cx cy
  $inst setOrient [$row getOrient]
  $inst setLocation $cx $cy
  $inst setPlacementStatus FIRM
  lappend ::preplace_used($row) [list $cx [expr {$cx + $width}]]
}

# READ REGISTERS
# Each read data register sits in the channel beside its macro pin, outside the row halo.
set halo [expr {[lindex $::floorplan(row_halo) 0] * $dbu}]
set read_registers 0
foreach macro $::floorplan(macros) {
  lassign $macro name x y orientation
  set inst [$block findInst $name]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match rdata_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set y [expr {[[$iterm getBBox] yMin] - $row_height / 2}]
    foreach flop [preplace_flops_from [$iterm getNet]] {
      set width [[$flop getMaster] getWidth]
      if {$orientation eq "R0"} {
        preplace $flop [expr {[$box xMin] - $halo - $width}] $y [$box yMin] [$box yMax]
      } else {
        preplace $flop [expr {[$box xMax] + $halo}] $y [$box yMin] [$box yMax]
      }
      incr read_registers
    }
  }
}
utl::info FLW 910 "Placed $read_registers read data registers beside their macros."

# PASS-THROUGH STAGES
# The first stage sits in the north strip under its pin, the second in the south strip above its
# pin, so each bit runs straight across the macro field.
lassign [lmap value $::floorplan(north_strip) {expr {round($value * $dbu)}}] x0 north_y0 x1 north_y1
lassign [lmap value $::floorplan(south_strip) {expr {round($value * $dbu)}}] x0 south_y0 x1 south_y1
set stages 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[string match pt_in_* $name]} {
    foreach flop [preplace_flops_from [$bterm getNet]] {
      preplace $flop [expr {$x - [[$flop getMaster] getWidth] / 2}] [expr {($north_y0 + $north_y1) / 2}] \
        $north_y0 $north_y1
      incr stages
    }
  } elseif {[string match pt_out_* $name]} {
    set flop [preplace_flops_to [$bterm getNet]]
    if {$flop ne ""} {
      preplace $flop [expr {$x - [[$flop getMaster] getWidth] / 2}] [expr {($south_y0 + $south_y1) / 2}] \
        $south_y0 $south_y1
      incr stages
    }
  }
}
utl::info FLW 911 "Placed $stages pass-through registers in the strips."

