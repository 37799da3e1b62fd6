# written by scripts/make_grade.py from constraints/gunnison_shift.sdc; edit that file and run make grade-files
# both clocks at the tester's shift rate
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name rclk -period $shift_period [get_ports rclk]

# HOLD_UNCERTAINTY and MAX_TRANSITION in the environment can change the two
# figures for a trial. The flight revision states its own in gunnison_flight_*.sdc.
set hold_uncertainty 0.04
if {[info exists ::env(HOLD_UNCERTAINTY)]} {
    set hold_uncertainty $::env(HOLD_UNCERTAINTY)
}
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test mode and scan enable are held high while the chains shift.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [concat [all_inputs] [all_outputs]]

# Port delays count from the mean clock arrival at the registers, which
# sdc.tcl finds once the tree is built.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set port_arrival [at_mean_arrival rclk]

# scan chains 0 to 6, clk domain
set scan_budget 10.0
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max $scan_budget $core_scan_in
set_input_delay {*}$core_arrival -min 0.0 $core_scan_in
set_output_delay {*}$core_arrival -max $scan_budget $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out

# scan chain 7, rclk domain
set_input_delay {*}$port_arrival -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$port_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$port_arrival -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$port_arrival -min 0.0 [get_ports {scan_out[7]}]

# Functional ports keep their func budgets, because registers that drive
# outputs toggle while shifting and the inputs still reach the logic.
set pixel_inputs [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$core_arrival -max 3.5 $pixel_inputs
set_input_delay {*}$core_arrival -min 0.0 $pixel_inputs
set_output_delay {*}$core_arrival -max 3.5 [get_ports pix_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports pix_ready]

set label_outputs [get_ports {lbl_valid lbl_data[*]}]
set_input_delay {*}$core_arrival -max 4.35 [get_ports lbl_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports lbl_ready]
set_output_delay {*}$core_arrival -max 4.35 $label_outputs
set_output_delay {*}$core_arrival -min 0.0 $label_outputs

set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port_arrival -max 18.0 $register_inputs
set_input_delay {*}$port_arrival -min 0.0 $register_inputs
set_output_delay {*}$port_arrival -max 18.0 $register_outputs
set_output_delay {*}$port_arrival -min 0.0 $register_outputs

# resets
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock rclk [get_ports rrst_n]
# In test mode the resets bypass their synchronizers and drive the register
# clears directly. Half a shift period bounds the reset tree, which leaves the
# tester the other half to release them ahead of a clock edge.
set_max_delay [expr {0.5 * $shift_period}] -ignore_clock_latency -from [get_ports {rst_n rrst_n}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n rrst_n}]

# The clocks stay asynchronous in shift. Crossing paths keep the func bound
# of one core period, since it is a property of the wires.
set_max_delay 7.50 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks clk]
# Acknowledge and read data return the same way, bounded alike.
set_max_delay 7.50 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rclk]
# The clocks are asynchronous, so the crossings have no hold relation.
set_false_path -hold -from [get_clocks rclk] -to [get_clocks clk]
# Nor in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks rclk]

# design rules
set max_transition 1.5
if {[info exists ::env(MAX_TRANSITION)]} {
    set max_transition $::env(MAX_TRANSITION)
}
set_max_transition $max_transition [current_design]
set_max_fanout 8 [current_design]
