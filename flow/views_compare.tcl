set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set name $::env(VIEW_NAME)
set out $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)
set compare $out/compare
file mkdir $compare

# LIBRARIES
set cell_libs [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($cell_libs) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# FIGURES
# Worst slack over the interface's ports, with the port and the arrival at the path's end.
proc worst {direction ports delay} {
  set found {}
  foreach end [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 \
                 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$found ne "" && $slack >= [lindex $found 0]} {
      continue
    }
    set port [get_full_name [get_property $end [expr {$direction eq "from" ? "startpoint" : "endpoint"}]]]
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    set found [list $slack $port $arrival]
  }
  if {$found eq ""} {
    error "no $delay path $direction [get_full_name [lindex $ports 0]] and its interface"
  }
  return $found
}

proc measure {} {
  set rows {}
  foreach {interface patterns} {pa {pa_*} nl {nl_*} axi {axi_* irq_*} pt {pt_*}} {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    lassign [worst from $inputs max] slack port
    lappend rows [list $interface "input setup" $port $slack]
    lassign [worst from $inputs min] slack port
    lappend rows [list $interface "input hold" $port $slack]
    lassign [worst to $outputs max] slack port arrival
    lappend rows [list $interface "output setup" $port $slack] \
      [list $interface "clock to output, max" $port $arrival]
    lassign [worst to $outputs min] slack port arrival
    lappend rows [list $interface "output hold" $port $slack] \
      [list $interface "clock to output, min" $port $arrival]
  }
  return $rows
}

# BLOCK
# The model has no registers to take a mean clock arrival from, so both sides read the SDC
# before the clocks are propagated and count every port budget from the clock pin. The
# block's slack at sign-off, counted from the mean arrival, is taken after a second read.
if {$side eq "block"} {
  read_db $::env(VIEW_RESULTS)/6_final.odb
  foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
  set spef $out/${name}_$corner.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /

  set ::clock_tree_built 0
  read_sdc $out/logs/${name}_func_source.sdc
  set_propagated_clock [all_clocks]
  set at_pin [measure]

  set ::clock_tree_built 1
  read_sdc $out/logs/${name}_func_source.sdc
  set_propagated_clock [all_clocks]
  set at_mean [measure]

  set sink [open $compare/block_$corner.tsv w]
  foreach row $at_pin signoff $at_mean {
    puts $sink [join [concat $row [lindex $signoff 3]] \t]
  }
  close $sink
  exit
}

# MODEL
# A wrapper of the same ports holds one instance of the model.
set source [open $out/$name.v]
set ports {}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+)\s*;} $line -> direction range port]} {
    lappend ports $direction [string trim $range] $port
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $source

set wrapper $compare/${name}_wrapper.v
set sink [open $wrapper w]
puts $sink "module ${design}_wrapper ([join [lmap {direction range port} $ports {set port}] {, }]);"
foreach {direction range port} $ports {
  puts $sink "  $direction $range $port;"
}
puts $sink "  $design u_block ([join [lmap {direction range port} $ports {string cat .$port ( $port )}] {, }]);"
puts $sink "endmodule"
close $sink

read_lef $::env(TECH_LEF)
read_lef $out/$name.lef
read_liberty $out/${name}_$corner.lib
read_verilog $wrapper
link_design ${design}_wrapper

set ::clock_tree_built 0
read_sdc $out/logs/${name}_func_source.sdc
set_propagated_clock [all_clocks]
set model [measure]

# TABLE
set block {}
set source [open $compare/block_$corner.tsv]
foreach line [split [string trim [read $source]] \n] {
  lappend block [split $line \t]
}
close $source

set sink [open $compare/$corner.txt w]
puts $sink [format "%-3s %-4s %-22s %-26s %9s %-26s %9s %7s %10s" corner if figure \
  "model port" "model ps" "block port" "block ps" "diff" "sign-off"]
foreach row $model other $block {
  lassign $row interface figure model_port model_value
  lassign $other - - block_port block_value signoff_value
  puts $sink [format "%-3s %-4s %-22s %-26s %9.1f %-26s %9.1f %7.1f %10.1f" $corner $interface \
    $figure $model_port $model_value $block_port $block_value [expr {$model_value - $block_value}] \
    $signoff_value]
}
close $sink
