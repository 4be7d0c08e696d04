source flow/settings_common.tcl
source flow/settings_top.tcl
source flow/scan.tcl
source flow/checks.tcl
source flow/clock.tcl

read_kit_lefs
read_partition_lef
read_kit_libs slow
read_partition_lib slow
read_db $build_dir/3_pdn.odb
read_sdc $func_sdc
set_ocv_derates
set_kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_adjustments $max_routing_layer
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT

global_placement -routability_driven -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS

# The partitions' chains pass straight through the top; only the top's own flops are stitched.
stitch_scan_chains $scan_chains $row_height $build_dir/4_scan_chains.rpt

check_macros
check_supplies 0
check_constraints $build_dir/4_check_setup.rpt

if {[env_or STOP_AFTER ""] eq "global_place"} {
    write_stage $build_dir/4_global_place.odb
    exit
}

# REPAIR AND LEGALIZATION

# Every switching port gets a buffer of its own next to its pin.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# The south pins sit at the far end of a channel that is nearly closed to cells, where
# a repair buffer can't be legalized; the wire from each pin to its port buffer is left
# as it is, and repairs go after the buffer. Inputs under case analysis get no port
# buffer, and their nets stay free for the fanout repair.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk reg_clk}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getName] eq "sg13g2_buf_4"} {
        $net setDoNotTouch 1
    }
}

# The functional SDC holds scan_en at 0, and repair_design leaves a constant net alone;
# the enable is released for the repair so that its fanout of every scan flop is buffered.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 5 $tie_low_cell/L_LO
repair_tie_fanout -separation 5 $tie_high_cell/L_HI

# Buffers on nets that pass a partition are put on the straight line over it, where
# there are no rows; the legalizer may take them to the nearest channel.
pull_cells_off_macros
detailed_placement -max_displacement {2000 300}

estimate_parasitics -placement
repair_timing -setup -repair_tns 0 -max_passes 50
pull_cells_off_macros
detailed_placement -max_displacement {2000 300}
check_placement -verbose
global_connect
check_supplies

# TIMING WITH IDEAL CLOCKS

estimate_parasitics -placement
set report [open $build_dir/4_place.rpt w]
puts $report "cells [llength [get_cells *]]"
puts $report "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $report "tns_ns [format %.3f [sta::total_negative_slack -max]]"
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
}
puts $report "cell_area_um2 [format %.0f $area]"
close $report
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 \
    > $build_dir/4_place_paths.rpt
write_stage $build_dir/4_place.odb

# CONGESTION ESTIMATE

# The router's extra rounds take two minutes each at the top; ten give the estimate.
global_route -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $build_dir/4_place_congestion.rpt -verbose
