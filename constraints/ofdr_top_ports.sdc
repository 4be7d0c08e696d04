# MARGINS

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, which the neighbours' latency matches.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# ADC and k-clock, west edge
set west_inputs [get_ports {adc_valid adc_data0* adc_data1* adc_sweep adc_state kclk_phase*}]
set_input_delay {*}$core_outside -max 3.3 $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs

# Result stream, east edge
set_input_delay {*}$core_outside -max 3.65 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]
set stream_outputs [get_ports {res_valid res_data* res_first res_last}]
set_output_delay {*}$core_outside -max 3.65 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# Register port, east edge
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_outside -max 20.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_outside -max 20.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# Scan chains, 16 through the partitions and 3 more on clk; chain 19 is on reg_clk
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]

# CLOCK CROSSINGS
# The request flag and the acknowledge pass through two-flop synchronizers, and the request
# fields and read data are held until the far side has synchronized the flag. Each crossing is
# bounded to one core clock period, less than the two synchronizer stages it must beat.
# Request flag into u_req_sync and the held fields into core_write, core_addr and core_wdata
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Acknowledge flag into u_ack_sync and the held read data into reg_rdata
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold at the request endpoints, whose data stays stable until the flag is synchronized
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold at the acknowledge endpoints, for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
