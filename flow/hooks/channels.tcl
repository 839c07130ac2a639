source $::env(FLOORPLAN_DIR)/floorplan.tcl

# The detailed placer ignores soft blockages and would fill the channels with logic from their
# mouths. While it runs, each channel is a fence that holds only its read registers.
proc fence_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach channel $::floorplan(channels) {
    lassign [lmap value $channel {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set members {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 && [$inst getPlacementStatus] eq "FIRM"} {
        lappend members $inst
      }
    }
    set region [odb::dbRegion_create $block channel_$index]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region channel_$index]
    foreach inst $members {
      $group addInst $inst
    }
    incr index
  }
}

proc unfence_channels {} {
  foreach region [[ord::get_db_block] getRegions] {
    if {[string match channel_* [$region getName]]} {
      foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
      }
      odb::dbRegion_destroy $region
    }
  }
}
