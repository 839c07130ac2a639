# Routed wire length of every signal and clock net, per layer, with its via count per cut layer and
# whether it carries a non-default rule, for flow/wire_rc.py to set against the extraction.
#   WIRE_RC_ODB  routed database     WIRE_RC_OUT  output file
read_db $::env(WIRE_RC_ODB)
set out [open $::env(WIRE_RC_OUT) w]
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set count 0
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK} || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  set lengths [dict create]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        dict incr lengths "V[string range [[$via getBottomLayer] getName] 1 end]" 1
      } else {
        set layer [[$shape getTechLayer] getName]
        if {![dict exists $lengths $layer]} {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + max([$shape getDX], [$shape getDY]) / 1000.0}]
      }
    }
  }
  set rule [expr {[$net getNonDefaultRule] eq "NULL" ? "default" : "ndr"}]
  puts $out "[$net getName] $type $rule $lengths"
  incr count
}
close $out
if {$count == 0} {
  puts "ERROR: no routed net in $::env(WIRE_RC_ODB)"
  exit 1
}
exit
