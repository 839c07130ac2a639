# CLOCKS
create_clock -name dl_clk -period 888.889 [get_ports dl_clk]
create_clock -name cfg_clk -period 1777.778 [get_ports cfg_clk]
create_clock -name fab_clk -period 1000 [get_ports fab_clk]

set_clock_uncertainty -setup 26.667 [get_clocks dl_clk]
set_clock_uncertainty -setup 53.333 [get_clocks cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# cfg_clk may arrive up to 50 ps either side of every second dl_clk edge at the pins, so paths
# between the two carry 50 ps more than their own uncertainty.
set_clock_uncertainty -setup 103.333 -from [get_clocks dl_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 76.667 -from [get_clocks cfg_clk] -to [get_clocks dl_clk]
set_clock_uncertainty -hold 58 -from [get_clocks dl_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 58 -from [get_clocks cfg_clk] -to [get_clocks dl_clk]

# fab_clk is asynchronous to the link clocks, but no signal crosses between them, so no clock
# group is declared. A crossing added later is then timed and shows up as a violation.

# TEST CONTROLS
# Functional mode holds both test controls low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file has only a typical view, so its delays carry twice the usual derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set dl_outside [at_mean_arrival dl_clk]
set cfg_outside [at_mean_arrival cfg_clk]
set fab_outside [at_mean_arrival fab_clk]

# PHY adapter
set pa_inputs [get_ports -filter "direction == input" {pa_*}]
set pa_outputs [get_ports -filter "direction == output" {pa_*}]
set_input_delay {*}$dl_outside -max 310 $pa_inputs
set_input_delay {*}$dl_outside -min 0 $pa_inputs
set_output_delay {*}$dl_outside -max 310 $pa_outputs
set_output_delay {*}$dl_outside -min 0 $pa_outputs

# Network layer
set nl_inputs [get_ports -filter "direction == input" {nl_*}]
set nl_outputs [get_ports -filter "direction == output" {nl_*}]
set_input_delay {*}$dl_outside -max 360 $nl_inputs
set_input_delay {*}$dl_outside -min 0 $nl_inputs
set_output_delay {*}$dl_outside -max 360 $nl_outputs
set_output_delay {*}$dl_outside -min 0 $nl_outputs

# AXI4-Lite and interrupts
set axi_inputs [get_ports -filter "direction == input" {axi_* irq_*}]
set axi_outputs [get_ports -filter "direction == output" {axi_* irq_*}]
set_input_delay {*}$cfg_outside -max 800 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 800 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# Pass-through bus
set pt_inputs [get_ports -filter "direction == input" {pt_*}]
set pt_outputs [get_ports -filter "direction == output" {pt_*}]
set_input_delay {*}$fab_outside -max 520 $pt_inputs
set_input_delay {*}$fab_outside -min 0 $pt_inputs
set_output_delay {*}$fab_outside -max 520 $pt_outputs
set_output_delay {*}$fab_outside -min 0 $pt_outputs

# Scan chains
# The chain ports carry nothing in functional mode. Each gets half a period of its own clock so
# that the paths to and from it stay timed.
foreach {clock first last} {dl_clk 0 19 cfg_clk 20 21 fab_clk 22 23} {
  set outside [at_mean_arrival $clock]
  set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$outside -max $half_period [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $half_period [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# RESETS
# Each reset port is asynchronous and reaches only the first stage of its own synchronizer.
# The path is bounded by one period of that clock, and its hold check is meaningless.
set_max_delay -ignore_clock_latency 888.889 -from [get_ports dl_rst_n]
set_false_path -hold -from [get_ports dl_rst_n]
set_max_delay -ignore_clock_latency 1777.778 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]
