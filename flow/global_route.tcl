source flow/settings_common.tcl
source flow/settings_[env_or LEVEL chan].tcl
source flow/checks.tcl
source flow/clock.tcl
source flow/antenna.tcl

read_design_views {slow fast}
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_adjustments $max_routing_layer
set_dont_use $dont_use_cells

# PARTITION DIODES

if {[info exists ::partition]} {
    place_partition_diodes
} else {
    place_input_diodes
}
connect_macro_input_diodes
legalize $build_dir/6_grt_failed.odb

# GLOBAL ROUTE

global_route -congestion_iterations 30 -congestion_report_file $build_dir/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage_report $build_dir/6_grt.rpt

# REPAIR AT GLOBAL ROUTE

# Wires now have their layers, so setup and hold are repaired once more before the
# routes are fixed. The scan enable is free again for the shift paths.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 100
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
legalize $build_dir/6_grt_failed.odb

# A whole global route takes seconds here, and the incremental one ended congested
# where a whole one has no overflow.
global_route -congestion_iterations 30 -congestion_report_file $build_dir/6_grt_repaired_congestion.rpt

# ANTENNAS

repair_antennas_on_held_nets -iterations 5 -ratio_margin 30
check_placement -verbose
estimate_parasitics -global_routing
write_stage_report $build_dir/6_grt_repaired.rpt
write_stage $build_dir/6_grt.odb
