# written by scripts/make_grade.py from constraints/gunnison_func.sdc; edit that file and run make grade-files
# core clock, speed grade
set core_period 7.50
create_clock -name clk -period $core_period [get_ports clk]

# register-port clock
create_clock -name rclk -period 40.0 [get_ports rclk]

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

# Test mode and scan enable are held low in functional operation.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [concat [all_inputs] [all_outputs]]

# Port delays count from the mean clock arrival at the registers, which
# sdc.tcl finds once the tree is built.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set port_arrival [at_mean_arrival rclk]

# pixel stream, west edge
set pixel_inputs [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$core_arrival -max 3.5 $pixel_inputs
set_input_delay {*}$core_arrival -min 0.0 $pixel_inputs
set_output_delay {*}$core_arrival -max 3.5 [get_ports pix_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports pix_ready]

# label stream, east edge
set label_outputs [get_ports {lbl_valid lbl_data[*]}]
set_input_delay {*}$core_arrival -max 4.35 [get_ports lbl_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports lbl_ready]
set_output_delay {*}$core_arrival -max 4.35 $label_outputs
set_output_delay {*}$core_arrival -min 0.0 $label_outputs

# register port, south edge
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port_arrival -max 18.0 $register_inputs
set_input_delay {*}$port_arrival -min 0.0 $register_inputs
set_output_delay {*}$port_arrival -max 18.0 $register_outputs
set_output_delay {*}$port_arrival -min 0.0 $register_outputs

# Scan ports carry nothing in functional operation, but each chain's last
# register still drives its scan_out. They keep a quarter of their clock's
# period so that no endpoint is left unconstrained.
set core_scan_budget [expr {0.25 * $core_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_arrival -min 0.0 $core_scan_in
set_output_delay {*}$core_arrival -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out
set_input_delay {*}$port_arrival -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$port_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$port_arrival -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$port_arrival -min 0.0 [get_ports {scan_out[7]}]

# resets
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock rclk [get_ports rrst_n]
# The resets are asynchronous and enter the first stage of their reset_sync
# chains. One core period bounds the wire from the pin to that stage.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n rrst_n}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n rrst_n}]

# The register port crosses to clk by a four-phase handshake. The held fields
# are sampled two synchronizer stages after the request, so one core period
# on every path keeps them settled ahead of it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks clk]
# Acknowledge and read data return the same way, bounded alike.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rclk]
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
