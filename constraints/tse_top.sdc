# MODE
# The sign-off files set sdc_mode to func or shift before sourcing this one.
# Without it the flow's mode applies, with scan_en and test_mode left free.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# CLOCKS
if {$sdc_mode eq "shift"} {
  set core_period 40.0
  set apb_period 40.0
} else {
  set core_period 7.5
  set apb_period 20.0
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]

set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# TEST CONTROLS
if {$sdc_mode eq "func"} {
  # Functional use keeps both test controls low, which the interface requires.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
  # Shift holds both high, so the chains and the reset bypass are timed.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]

set record_inputs [get_ports {rec_tvalid rec_tdata[*]}]
set_input_delay {*}$core_clock -max 2.7 $record_inputs
set_input_delay {*}$core_clock -min 0.0 $record_inputs

set close_inputs [get_ports {bc_valid bc_block[*]}]
set_input_delay {*}$core_clock -max 3.4 $close_inputs
set_input_delay {*}$core_clock -min 0.0 $close_inputs

set capture_inputs [get_ports {cap_in[*]}]
set_input_delay {*}$core_clock -max 3.0 $capture_inputs
set_input_delay {*}$core_clock -min 0.0 $capture_inputs

set capture_outputs [get_ports {cap_out[*]}]
set_output_delay {*}$core_clock -max 3.0 $capture_outputs
set_output_delay {*}$core_clock -min 0.0 $capture_outputs

set_input_delay {*}$core_clock -max 3.8 [get_ports cand_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports cand_ready]
set candidate_outputs [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core_clock -max 3.8 $candidate_outputs
set_output_delay {*}$core_clock -min 0.0 $candidate_outputs

set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_input_delay {*}$apb_clock -max 8.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$apb_clock -max 8.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# SCAN PORTS
# Chains follow tse_pkg: the top's clk_core chains, its pclk chains, then the
# slices' chains on clk_core. The counts are read from the package itself.
# The tester is given a quarter of each period. The flow reads a copy of
# this file from its results folder, so it names the project's root.
if {[info exists ::env(TOP_ROOT)]} {
  set project_root $::env(TOP_ROOT)
} else {
  set project_root [file join [file dirname [info script]] ..]
}
set package [open [file join $project_root rtl tse_pkg.sv]]
set package_text [read $package]
close $package
regexp {CORE_CHAINS\s*=\s*(\d+)} $package_text -> core_chains
regexp {APB_CHAINS\s*=\s*(\d+)} $package_text -> apb_chains
set core_scan {}
set apb_scan {}
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
  if {$chain >= $core_chains && $chain < $core_chains + $apb_chains} {
    lappend apb_scan scan_in[$chain] scan_out[$chain]
  } else {
    lappend core_scan scan_in[$chain] scan_out[$chain]
  }
}

set core_scan_in [get_ports -quiet $core_scan -filter "direction == input"]
set core_scan_out [get_ports -quiet $core_scan -filter "direction == output"]
set apb_scan_in [get_ports -quiet $apb_scan -filter "direction == input"]
set apb_scan_out [get_ports -quiet $apb_scan -filter "direction == output"]

set_input_delay {*}$core_clock -max [expr {0.25 * $core_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.25 * $core_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max [expr {0.25 * $apb_period}] $apb_scan_in
set_input_delay {*}$apb_clock -min 0.0 $apb_scan_in
set_output_delay {*}$apb_clock -max [expr {0.25 * $apb_period}] $apb_scan_out
set_output_delay {*}$apb_clock -min 0.0 $apb_scan_out

# The test controls reach both domains but count from clk_core alone, so
# their pclk loads are bounded as a crossing.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max [expr {0.25 * $core_period}] $test_controls
set_input_delay {*}$core_clock -min 0.0 $test_controls

# RESETS
set reset_inputs [get_ports {rst_core_n presetn}]
# Both resets assert asynchronously and are released by synchronizers, so they
# have no clocked budget. Their trees are bounded by one clk_core period.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# Each pin must reach its own synchronizer and the other domain's within 5 ns,
# so that the far clear wins the race against a toggle that the reset flips.
# The bound names the pins that the reset pins drive directly, because in
# shift the bypassed trees reach every flop's reset from the pins as well.
set reset_synchronizer_pins [get_pins {
  u_core_reset_sync.first_q*/RESET_B u_core_reset_sync.second_q*/RESET_B
  u_apb_reset_sync.first_q*/RESET_B u_apb_reset_sync.second_q*/RESET_B
  u_apb_regs.u_rst_core_sync.stage_q*/D u_search_ctrl.u_presetn_sync.stage_q*/D
}]
set_max_delay 5.0 -ignore_clock_latency -from $reset_inputs -to $reset_synchronizer_pins
# A hold check against an unclocked assertion has no meaning.
set_false_path -hold -from $reset_inputs

# CROSSINGS
# Every path between the two clocks ends in a synchronizer or in data held
# still by a synchronized toggle. Each is bounded by one period of the
# receiving clock, so a bus stays well inside the synchronizer's latency.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# The clocks are unrelated, so hold between them is not checked.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

unset sdc_mode
