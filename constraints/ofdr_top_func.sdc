# CLOCKS

create_clock -name clk -period 7.3 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

# MODE
# Functional mode holds the scan enable and the test bypasses off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ofdr_top_ports.sdc]

# RESETS
# Both resets are asserted asynchronously and released through reset synchronizers, so the path
# from each pin to its synchronizers is only bounded, and hold is left to the synchronizers.
# Clear pins of the core, acknowledge and request reset synchronizers
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Removal at the same synchronizer clear pins
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# SCAN PORTS
# Nothing captures the chains in functional mode, so their ports get a token budget.
set_input_delay {*}$core_outside -max 1.0 $core_chains
set_input_delay {*}$core_outside -min 0.0 $core_chains
set_output_delay {*}$core_outside -max 1.0 $core_chain_outputs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs
set_input_delay {*}$register_outside -max 1.0 [get_ports {scan_in[19]}]
set_input_delay {*}$register_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$register_outside -max 1.0 [get_ports {scan_out[19]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[19]}]
