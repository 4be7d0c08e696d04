source flow/settings_common.tcl
source flow/settings_chan.tcl
source flow/scan.tcl
source flow/checks.tcl

read_kit_lefs
read_kit_libs slow
read_db $build_dir/3_pdn.odb
read_sdc $func_sdc
set_ocv_derates
set_kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_adjustments $max_routing_layer
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT

# Cells are not padded: at 54% utilization the placer then leaves free space where the
# logic is sparse instead of spreading every band to the same density.
# Timing-driven placement is left off: with the scan flops' open data inputs it
# reweights nets from a timing graph that the stitching changes right after.
global_placement -routability_driven -density $place_density

# The floorplan's fixed cells may be resized and moved from here on, except the SRAM
# input diodes.
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock] && [$inst getPlacementStatus] eq "FIRM" && ![string match sram_diode_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# SCAN CHAINS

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

# The functional SDC holds scan_en at 0, and repair_design leaves a constant net alone;
# the enable is released for the repair so that its fanout of every scan flop is buffered.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 5 $tie_low_cell/L_LO
repair_tie_fanout -separation 5 $tie_high_cell/L_HI
detailed_placement

# Synthesis maps to the smallest drives, so the worst paths are sized here and the
# placed figure measures the RTL rather than the netlist's drives. The repair stops
# at 50 passes on the worst path; a full TNS repair belongs after the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 0 -max_passes 50
detailed_placement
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

global_route -allow_congestion -congestion_report_file $build_dir/4_place_congestion.rpt -verbose
