source flow/settings_common.tcl
source flow/settings_[env_or LEVEL chan].tcl
source flow/checks.tcl
source flow/clock.tcl
source flow/antenna.tcl

read_design_views {slow fast}
read_db $build_dir/6_grt.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# DETAILED ROUTE

set_thread_count [env_or NUM_THREADS 4]
detailed_route -output_drc $build_dir/7_route_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS

# Wires that the router moved can break the ratio again; each round reroutes only
# what the new diodes touch.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas_on_held_nets -ratio_margin 30
    detailed_route -output_drc $build_dir/7_route_drc.rpt -droute_end_iter 64 -verbose 1
    incr rounds
}
check_antennas -report_file $build_dir/7_route_antenna.rpt

# FILL

# Fill cells only: the kit's decap cells break rule M1.b next to some cells.
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# REPORTS

estimate_parasitics -global_routing
write_stage_report $build_dir/7_route.rpt
write_stage $build_dir/7_route.odb
