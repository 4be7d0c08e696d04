# CLOCKS
# The tester shifts the chains at 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]

# MODE
# Shift mode selects the scan inputs of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ofdr_chan_ports.sdc]

# SCAN PORTS

set_input_delay {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
