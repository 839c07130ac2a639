source $::env(WINKLE_ROOT)/flow/scan_insert.tcl

# SCAN CHAINS
scan_stitch $::env(REPORTS_DIR)/3_scan_chains.tsv
estimate_parasitics -placement

# CLEAR THE CHANNELS
# Global placement leaves some logic in the soft-blocked channels, and the detailed placer would
# legalize it there. Each such cell moves to the channel mouth on the band side.
source $::env(FLOORPLAN_DIR)/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set halo [expr {round([lindex $::floorplan(row_halo) 1] * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"
      || [regexp {^(SDF|BUF|HB|INV|TAPCELL)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach channel $::floorplan(channels) {
    lassign [lmap value $channel {expr {round($value * $dbu)}}] x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set mouth [expr {$y0 < $middle ? $y1 + $halo : $y0 - $halo - [$master getHeight]}]
      $inst setLocation [$box xMin] $mouth
      incr moved
      break
    }
  }
}
utl::info FLW 914 "Moved $moved cells out of the macro channels."
