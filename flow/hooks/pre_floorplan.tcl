# MEASURE THE SYNTHESIZED NETLIST
set block [ord::get_db_block]
file mkdir $::env(FLOORPLAN_DIR)
set measure_file $::env(FLOORPLAN_DIR)/measure.tsv
set measure [open $measure_file w]

set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  if {[$master isBlock]} {
    puts $measure "macro\t[$inst getName]\t$area"
    continue
  }
  set name [$inst getName]
  set prefix [expr {[string first / $name] < 0 ? "top" : [lindex [split $name /] 0]}]
  if {[dict exists $unit_area $prefix]} {
    set area [expr {$area + [dict get $unit_area $prefix]}]
  }
  dict set unit_area $prefix $area
}
dict for {prefix area} $unit_area {
  puts $measure "cell\t$prefix\t$area"
}
foreach bterm [$block getBTerms] {
  puts $measure "port\t[$bterm getName]\t[$bterm getIoType]"
}
close $measure

# DERIVE THE FLOORPLAN
exec $::env(PYTHON_EXE) $::env(WINKLE_ROOT)/flow/floorplan.py \
  --measure $measure_file \
  --netlist $::env(RESULTS_DIR)/1_2_yosys.v \
  --top $::env(DESIGN_NAME) \
  --out $::env(FLOORPLAN_DIR) >@ stdout

source $::env(FLOORPLAN_DIR)/floorplan.tcl
