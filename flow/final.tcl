source flow/settings_common.tcl
source flow/settings_[env_or LEVEL chan].tcl
source flow/clock.tcl

read_design_views slow
read_db $build_dir/9_hold.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# DATABASE AND NETLIST

write_stage $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# PARASITICS

# The kit's extraction rules are nominal; the slow and fast files scale their
# capacitance by 1.12 and 0.88, as sign-off does, for the abstract and the own checks.
# Each adjust_rc scales the extracted values, not the last adjusted ones.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final.typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build_dir/final.slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $build_dir/final.fast.spef
read_spef $build_dir/final.slow.spef
write_stage_report $build_dir/final.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $build_dir/final_paths.rpt

# CLOCK LATENCY

# The top balances its own sinks against the mean arrival at this level's registers,
# and pads its trunk against the count and latest arrival of every sink, SRAMs included.
# Both count from the loads of the clock port, since at the top a feed buffer drives
# the pin in place of the port's driving cell (0.19 ns at the slow corner in chan-r3).
set root_ns 0.0
foreach pin [get_pins -of_objects [get_nets [get_full_name [get_ports clk]]] -filter "direction==input"] {
    set root_ns [expr {max($root_ns, [get_property $pin arrival_max_rise])}]
}
set sink_times {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    lappend sink_times [expr {[sta::time_sta_ui [lindex [dict values $corners] 0]] - $root_ns}]
}
set report [open $build_dir/final_clock.rpt w]
puts $report "mean_latency_ns [format %.3f [expr {[mean_clock_arrival clk] - $root_ns}]]"
puts $report "sinks [llength $sink_times]"
puts $report "max_latency_ns [format %.3f [tcl::mathfunc::max {*}$sink_times]]"
puts $report "root_ns [format %.3f $root_ns]"
close $report
report_clock_skew > $build_dir/final_skew.rpt
