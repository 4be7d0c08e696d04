# CLOCKS
# The tester shifts both chains at 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# MODE
# Shift mode opens every clock gate, bypasses the reset synchronizers and selects the scan
# inputs of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ofdr_top_ports.sdc]

# RESETS
# With the synchronizers bypassed both resets reach every flop they clear straight from the pins,
# so their spread is bounded to a quarter of the shift period and hold is left to the tester.
# Clear pins of every top flop on both clocks and the reset inputs of the four partitions
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Removal at the same clear pins and partition reset inputs
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# SCAN PORTS

set_input_delay {*}$core_outside -max 10.0 $core_chains
set_input_delay {*}$core_outside -min 0.0 $core_chains
set_output_delay {*}$core_outside -max 10.0 $core_chain_outputs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs

set_input_delay {*}$register_outside -max 10.0 [get_ports {scan_in[19]}]
set_input_delay {*}$register_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$register_outside -max 10.0 [get_ports {scan_out[19]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[19]}]
