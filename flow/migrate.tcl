source $::env(SCRIPTS_DIR)/load.tcl
if {![info exists ::env(MIGRATE_BASE_ODB)] || ![file readable $::env(MIGRATE_BASE_ODB)]} {
  utl::error FLW 950 "MIGRATE_BASE_ODB must name the placed base database."
}
erase_non_stage_variables place
load_design 3_2_place_iop.odb 2_floorplan.sdc
source $::env(FLOORPLAN_DIR)/floorplan.tcl

# NETLIST EDITS OF GLOBAL PLACEMENT
# The global placement step removes the synthesis buffers and buffers the ports before it places.
# The same edits are made here in the same order, so the port buffers get the names they have in
# the base database.
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(GPL_TIMING_DRIVEN)} {
  remove_buffers
}
if {![env_var_exists_and_non_empty FOOTPRINT] && !$::env(DONT_BUFFER_PORTS)} {
  buffer_ports {*}[env_var_or_empty BUFFER_PORTS_ARGS]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work [file join $::env(RESULTS_DIR) migrate]
file mkdir $work

# BASE PLACEMENT
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(MIGRATE_BASE_ODB)
set base_block [[$base_db getChip] getBlock]
set base_names [dict create]
foreach inst [$base_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  dict set base_names [$inst getName] [$master getName]
}

# Every movable base cell, for the base placement's own density
set out [open $work/base_cells.tsv w]
puts $out "x\ty\twidth\theight"
foreach inst [$base_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$inst getPlacementStatus] in {FIRM LOCKED}} {
    continue
  }
  set box [$inst getBBox]
  puts $out [join [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]] \t]
}
close $out

# RENUMBERED MODULES
# Yosys names the gates of each module _N_ in order, so a module whose logic changed has new
# gates under old names: in the first integrity placement the AFC loop of dl_ack_credit sat on
# the places of unrelated base gates and missed setup by 876 ps. A module keeps its gates' base
# places only if every unnamed gate found in the base has the same function there (drive and
# threshold voltage aside). In any other module the unnamed gates start as new cells, and its
# registers, which keep their RTL names, keep their base places.
proc cell_function {master_name} {
  regsub {x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$} $master_name "" function
  return $function
}

set gate_count [dict create]
set gate_differ [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(?:(.*)/)?_[0-9]+_$} $name -> module] || ![dict exists $base_names $name]} {
    continue
  }
  dict incr gate_count $module
  if {[cell_function [[$inst getMaster] getName]] ne [cell_function [dict get $base_names $name]]} {
    dict incr gate_differ $module
  }
}
set renumbered [dict keys $gate_differ]
foreach module $renumbered {
  utl::info FLW 957 "Gates of [expr {$module eq "" ? "the top" : $module}] start as new cells: [dict get $gate_differ $module] of\
    [dict get $gate_count $module] differ in function from the base gates of their names."
}

# CELLS
# A cell that is FIRM or LOCKED (preplaced registers, tap cells) is fixed area and never moves.
set out [open $work/cells.tsv w]
puts $out "name\twidth\theight\tstatus\tx\ty\tbase_x\tbase_y"
set index 0
set cell_index [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set status [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} ? "fixed" : "movable"}]
  set base_x -
  set base_y -
  set renumbered_gate [expr {[regexp {^(?:(.*)/)?_[0-9]+_$} $name -> gate_module] && $gate_module in $renumbered}]
  if {[dict exists $base_names $name] && !$renumbered_gate} {
    set base_box [[$base_block findInst $name] getBBox]
    set base_x [expr {([$base_box xMin] + [$base_box xMax]) / 2.0 / $dbu}]
    set base_y [expr {([$base_box yMin] + [$base_box yMax]) / 2.0 / $dbu}]
    dict unset base_names $name
  }
  puts $out [join [list $name $width $height $status $x $y $base_x $base_y] \t]
  dict set cell_index $inst $index
  incr index
}
close $out
set removed [dict size $base_names]

# ROWS
set out [open $work/rows.tsv w]
puts $out "x0\ty0\tx1\ty1"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] \t]
}
close $out

# CHANNELS AND STRIPS
# The strips above and below the macro rows hold the pass-through stages, boxed in by the macros.
# New logic drawn into the south strip left 19 cells there that detailed placement could not fit
# (DPL-0036, first integrity placement), so the migration keeps both strips out, as the channels.
set out [open $work/channels.tsv w]
puts $out "x0\ty0\tx1\ty1"
foreach channel [concat $::floorplan(channels) [list $::floorplan(north_strip) $::floorplan(south_strip)]] {
  puts $out [join $channel \t]
}
close $out

# PINS
set out [open $work/pins.tsv w]
puts $out "name\tx\ty"
set pin_index [dict create]
set index 0
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  puts $out [join [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \t]
  dict set pin_index $bterm $index
  incr index
}
set pins_out $out
set pin_count $index

# NETS
# Macro pins join the pins, so a cell tied to a macro input has a neighbour.
set out [open $work/nets.tsv w]
puts $out "net\tkind\tindex"
set index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  set members {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[dict exists $cell_index $inst]} {
      lappend members "$index\tc\t[dict get $cell_index $inst]"
    } elseif {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      puts $pins_out [join [list "[$inst getName]/[[$iterm getMTerm] getName]" \
                              [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                              [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \t]
      lappend members "$index\tp\t$pin_count"
      incr pin_count
    }
  }
  foreach bterm $bterms {
    if {[dict exists $pin_index $bterm]} {
      lappend members "$index\tp\t[dict get $pin_index $bterm]"
    }
  }
  if {[llength $members] >= 2} {
    puts $out [join $members \n]
    incr index
  }
}
close $out
close $pins_out

# DIFFUSION
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set command [list $::env(PYTHON_EXE) $::env(WINKLE_ROOT)/flow/diffusion.py --work $work \
  --core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
         [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] \
  --row-height [expr {[$site getHeight] / double($dbu)}] \
  --place-density $::env(PLACE_DENSITY) --removed $removed \
  --report $::env(REPORTS_DIR)/3_migration.txt --new-cells $::env(REPORTS_DIR)/3_migration_new.tsv]
if {[info exists ::env(MIGRATE_TEST_FORGET)]} {
  lappend command --forget $::env(MIGRATE_TEST_FORGET) --seed [expr {[info exists ::env(MIGRATE_TEST_SEED)] ? $::env(MIGRATE_TEST_SEED) : 1}]
}
if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
  utl::error FLW 951 "Diffusion failed: $message"
}

# MIGRATED LOCATIONS
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set instances [dict create]
dict for {inst index} $cell_index {
  dict set instances $index $inst
}
set input [open $work/locations.tsv r]
gets $input
set moved 0
while {[gets $input line] >= 0} {
  lassign [split $line \t] index x y
  set inst [dict get $instances $index]
  set master [$inst getMaster]
  set x [expr {round($x * $dbu) - [$master getWidth] / 2}]
  set y [expr {round($y * $dbu) - [$master getHeight] / 2}]
  set x [expr {min(max($x, $core_x0), $core_x1 - [$master getWidth])}]
  set y [expr {min(max($y, $core_y0), $core_y1 - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
close $input
utl::info FLW 952 "Placed $moved cells from the migrated placement."

# TIMING-DRIVEN PLACEMENT FROM THE MIGRATED START
# The migrated placement alone missed setup by 1,126 ps and then 753 ps at detailed placement,
# with twice the base's wire length (runs r10 and r11): half the cells are new, so the method's
# premise of few new cells fails. Global placement therefore starts from the migrated locations
# instead of the centre, with the base's own settings, and buffers the wide nets as in the base.
set placement_args [list -skip_initial_place -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]
append_env_var placement_args GPL_ROUTABILITY_DRIVEN -routability_driven 0
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placement_args -timing_driven
  if {[info exists ::env(GPL_KEEP_OVERFLOW)]} {
    lappend placement_args -keep_resize_below_overflow $::env(GPL_KEEP_OVERFLOW)
  }
}
lappend placement_args -min_phi_coef $::env(MIN_PLACE_STEP_COEF) -max_phi_coef $::env(MAX_PLACE_STEP_COEF)
log_cmd global_placement {*}$placement_args {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]
estimate_parasitics -placement

# SCAN CHAINS AND CHANNELS
# The hook stitches the chains by the new locations and clears the channels, as after global
# placement.
source $::env(WINKLE_ROOT)/flow/hooks/post_global_place.tcl

orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
