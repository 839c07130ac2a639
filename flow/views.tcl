# One corner per session: with several loaded, the fast model takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(VIEW_CORNER)
set name $::env(VIEW_NAME)
set results $::env(VIEW_RESULTS)
set out $::env(VIEW_DIR)
file mkdir $out

# LIBRARIES
# The abstract session writes the corner-free views and needs none.
if {$corner ne "abstract"} {
  set cell_libs [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
  set libs [concat $::env($cell_libs) $::env(ADDITIONAL_LIBS)]
  foreach lib $libs {
    read_liberty $lib
  }
  file mkdir $out/logs
  set sink [open $out/logs/libs_$corner.txt w]
  puts $sink [join $libs \n]
  close $sink
}
read_db $results/6_final.odb

# The sign-off parasitics write the tree's names with plain slashes where the database escapes
# them, and use a divider of their own. The names are made plain in this session only.
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}
if {$corner eq "abstract"} {
  source $::env(WINKLE_ROOT)/flow/views_abstract.tcl
  exit
}

set spef $out/${name}_$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# CONSTRAINTS
# One mode per session. The mode's SDC loses the driving cell of its clock ports only, since
# write_timing_model would count it into every arc, while the data ports keep the BUFx2 of the
# specification. Its port budgets are resolved on this layout and written out as plain
# set_input_delay and set_output_delay lines, which is the SDC handed off.
set mode $::env(VIEW_MODE)
set source [open $::env(WINKLE_ROOT)/flow/constraints/$mode.sdc]
set text [read $source]
close $source
set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $text {\1[all_inputs -no_clocks]} text]
if {$count != 1 || [regexp -all -line {^set_driving_cell } $text] != 1} {
  error "$mode.sdc: expected one set_driving_cell line on \[all_inputs\], found $count"
}
file mkdir $out/logs
set sink [open $out/logs/${name}_${mode}_source.sdc w]
puts -nonewline $sink $text
close $sink

set ::clock_tree_built 1
read_sdc $out/logs/${name}_${mode}_source.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/${name}_${mode}_$corner.sdc
if {$mode ne "func"} {
  exit
}

# TIMING MODEL
write_timing_model -library_name ${name}_$corner -cell_name $::env(DESIGN_NAME) $out/${name}_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 3 > $out/${name}_${corner}_checks.txt

