# CLOCKS

create_clock -name clk -period 7.3 [get_ports clk]

# MODE
# Functional mode holds the scan enable and test mode off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ofdr_chan_ports.sdc]

# SCAN PORTS
# Nothing captures the chains in functional mode, so their ports get a token budget.
set_input_delay {*}$outside -max 1.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 1.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
