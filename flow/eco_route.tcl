# NETS TO ROUTE AROUND NEW CELLS
# Each proc adds net names to the dict named by touched_name and returns how many it added. Clock
# nets and nets of more than 50 pins keep their wires.

# Boxes sorted into square bins of 5 um, so that a shape or a cell is compared with the boxes near it
# only. Each entry of the dict is a bin's "column,row" and holds the boxes that reach into it.
proc eco_bins {boxes} {
  set size [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set bins [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set column [expr {$x0 / $size}]} {$column <= $x1 / $size} {incr column} {
      for {set row [expr {$y0 / $size}]} {$row <= $y1 / $size} {incr row} {
        dict lappend bins $column,$row $box
      }
    }
  }
  return [list $size $bins]
}

proc eco_hits {binned x0 y0 x1 y1} {
  lassign $binned size bins
  for {set column [expr {$x0 / $size}]} {$column <= $x1 / $size} {incr column} {
    for {set row [expr {$y0 / $size}]} {$row <= $y1 / $size} {incr row} {
      if {![dict exists $bins $column,$row]} {
        continue
      }
      foreach box [dict get $bins $column,$row] {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
          return 1
        }
      }
    }
  }
  return 0
}

proc eco_skip_net {net touched} {
  return [expr {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $touched [$net getName]]
                || [$net getITermCount] + [$net getBTermCount] > 50}]
}

# Nets with M1 or M2 wires over a new cell or within two sites of it.
proc eco_touch_crossing {cells touched_name} {
  upvar $touched_name touched
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - 2 * $site_width}] [$box yMin] \
      [expr {[$box xMax] + 2 * $site_width}] [$box yMax]]
  }
  set binned [eco_bins $boxes]
  set added 0
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[eco_skip_net $net $touched] || [$net getWire] eq "NULL"} {
      continue
    }
    $itr begin [$net getWire]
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
        if {[eco_hits $binned [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      dict set touched [$net getName] 1
      incr added
    }
  }
  return $added
}

# Nets of the cells within 1.5 um along the row of a new cell and in the rows above and below.
# A net whose wires are gone before the router starts gets its pins' access again with the new
# cells in place (DRT-1231 in the hold trials, run r14).
proc eco_touch_beside {cells touched_name} {
  upvar $touched_name touched
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $cells {
    dict set new $inst 1
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
  set windows {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $row_height}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $row_height}]]
  }
  set binned [eco_bins $windows]
  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $new $inst] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    if {![eco_hits $binned [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[eco_skip_net $net $touched]} {
        continue
      }
      dict set touched [$net getName] 1
      incr added
    }
  }
  return $added
}

# Nets of the pins where an earlier attempt's router stopped without an access point.
proc eco_touch_access {file touched_name} {
  upvar $touched_name touched
  if {![file exists $file]} {
    return 0
  }
  set block [ord::get_db_block]
  set added 0
  set source [open $file]
  foreach pin_name [split [string trim [read $source]] \n] {
    if {$pin_name eq ""} {
      continue
    }
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]] eq "NULL"} {
      utl::error FLW 958 "No pin $pin_name in the database."
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] 1
      incr added
    }
  }
  close $source
  return $added
}
