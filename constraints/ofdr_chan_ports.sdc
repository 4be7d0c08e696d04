# MARGINS

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Every partition input enters a flop at its pin and every output leaves one, so the side of a
# port path inside the partition needs under 1 ns (clock to output or setup, and a short wire).
# The top's side carries the wire from the centre and the hold delay cells, so it is given
# 4.0 ns of the 7.3 ns period, which leaves the partition 3.08 ns after uncertainty.
# The core reset comes from the top's synchronizer and has the same budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set partition_inputs [get_ports {rst_n smp_* pos_* ctl_* bin_rd bin_addr*}]
set_input_delay {*}$outside -max 4.0 $partition_inputs
set_input_delay {*}$outside -min 0.0 $partition_inputs
set partition_outputs [get_ports {bin_data* sts_*}]
set_output_delay {*}$outside -max 4.0 $partition_outputs
set_output_delay {*}$outside -min 0.0 $partition_outputs
