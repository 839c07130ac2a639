source $::env(SCRIPTS_DIR)/load.tcl
if {![info exists ::env(MIGRATE_BASE_ODB)] || ![file readable $::env(MIGRATE_BASE_ODB)]} {
  utl::error FLW 953 "MIGRATE_BASE_ODB must name the placed base database."
}
set new_cells $::env(REPORTS_DIR)/3_migration_new.tsv
if {![file readable $new_cells]} {
  utl::error FLW 954 "No list of new cells at $new_cells. Run the migration first."
}
load_design 3_place.odb 2_floorplan.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(MIGRATE_BASE_ODB)
set base_block [[$base_db getChip] getBlock]

set new [dict create]
set input [open $new_cells r]
gets $input
while {[gets $input line] >= 0} {
  dict set new [lindex [split $line \t] 0] 1
}
close $input

# DISPLACEMENT OF MATCHED CELLS
# The preplaced registers are released before this point and are counted with the rest.
set shifts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [dict exists $new [$inst getName]]} {
    continue
  }
  set base [$base_block findInst [$inst getName]]
  if {$base eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set base_box [$base getBBox]
  set dx [expr {([$box xMin] + [$box xMax] - [$base_box xMin] - [$base_box xMax]) / 2.0}]
  set dy [expr {([$box yMin] + [$box yMax] - [$base_box yMin] - [$base_box yMax]) / 2.0}]
  lappend shifts [expr {hypot($dx, $dy)}]
}
set count [llength $shifts]
if {$count == 0} {
  utl::error FLW 955 "No cell of the base database is found in this one."
}
set shifts [lsort -real $shifts]
set total 0.0
set over 0
foreach shift $shifts {
  set total [expr {$total + $shift}]
  if {$shift > $row_height} {
    incr over
  }
}

set out [open $::env(REPORTS_DIR)/3_migration_final.txt w]
puts $out "Displacement of matched cells after detailed placement (um)"
puts $out ""
puts $out [format "matched cells            %d" $count]
puts $out [format "mean                     %.3f" [expr {$total / $count / $dbu}]]
puts $out [format "99th percentile          %.3f" [expr {[lindex $shifts [expr {int(ceil(0.99 * $count)) - 1}]] / $dbu}]]
puts $out [format "maximum                  %.3f" [expr {[lindex $shifts end] / $dbu}]]
puts $out [format "over one row (%.3f um)  %d" [expr {$row_height / double($dbu)}] $over]
close $out
utl::info FLW 956 "Displacement of $count matched cells written to $::env(REPORTS_DIR)/3_migration_final.txt."
