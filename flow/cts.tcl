source flow/settings_common.tcl
source flow/settings_[env_or LEVEL chan].tcl
source flow/checks.tcl
source flow/clock.tcl
if {[file exists flow/clock_[env_or LEVEL chan].tcl]} {
    source flow/clock_[env_or LEVEL chan].tcl
}

read_design_views {slow fast}
read_db $build_dir/4_place.odb
read_sdc $func_sdc
set_kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_adjustments $max_routing_layer
set_dont_use $dont_use_cells

# SRAM CLOCK PINS

# The tree builder gives macros a tree of their own that reaches them well ahead of the
# flops, so the SRAM clock pins leave the net here and join the register tree's leaves.
set sram_clock_pins [detach_sram_clock_pins]

# LEVEL PREPARATION

if {[info procs before_clock_tree] ne ""} {
    before_clock_tree
}

# CLOCK TREE

# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 7 and
# leave room for one SRAM clock pin.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 7 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -balance_levels -repair_clock_nets

attach_sram_clock_pins $sram_clock_pins

if {[info procs after_clock_tree] ne ""} {
    after_clock_tree
}

# PROPAGATED CLOCKS

# The port budgets follow the tree from here: the SDC is read again with the tree built.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build_dir/5_cts_skew_before_repair.rpt

write_stage $build_dir/5_cts_tree.odb
if {[env_or STOP_AFTER ""] eq "clock_tree"} {
    exit
}

# TIMING REPAIR

# The scan enable is released so that the shift paths get hold repair as well.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
legalize $build_dir/5_cts_failed.odb
check_placement -verbose
global_connect
check_supplies

# REPORTS

estimate_parasitics -placement
write_stage_report $build_dir/5_cts.rpt
report_clock_skew > $build_dir/5_cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 \
    > $build_dir/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 3 > $build_dir/5_cts_hold_paths.rpt
write_stage $build_dir/5_cts.odb
