# Cell area inside the band area held free for the integrity revision, in a placed database.
#   KEEPOUT_DB=... KEEPOUT_FLOORPLAN=.../floorplan.tcl openroad -no_init -exit flow/keepout.tcl
read_db $::env(KEEPOUT_DB)
source $::env(KEEPOUT_FLOORPLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::floorplan(integrity_keepout) x0 y0 x1 y1
set keepout [expr {($x1 - $x0) * ($y1 - $y0)}]
set used 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set ox [expr {max(0.0, min($x1, [$box xMax] / double($dbu)) - max($x0, [$box xMin] / double($dbu)))}]
  set oy [expr {max(0.0, min($y1, [$box yMax] / double($dbu)) - max($y0, [$box yMin] / double($dbu)))}]
  if {$ox * $oy > 0} {
    set used [expr {$used + $ox * $oy}]
    incr count
  }
}
puts [format "keep-out %.2f x %.2f um at (%.2f, %.2f): %.1f um2, %d cells cover %.1f um2 (%.1f%%), %.1f um2 unused" \
  [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 $keepout $count $used [expr {100 * $used / $keepout}] \
  [expr {$keepout - $used}]]
