# TOP

set design ofdr_top
set build_dir [env_or BUILD_DIR build/ofdr_top]
set netlist [env_or NETLIST build/ofdr_top/synth.v]
set func_sdc [env_or SDC constraints/ofdr_top_func.sdc]
set partition_dir [env_or PARTITION_DIR build/ofdr_chan]
set partition ofdr_chan

proc read_partition_lef {} {
    read_lef $::partition_dir/$::partition.lef
}

proc read_partition_lib {corner} {
    read_liberty $::partition_dir/$::partition.$corner.lib
}

proc level_lefs {} {
    return [list $::partition_dir/$::partition.lef]
}

proc level_libs {corner} {
    return [list $::partition_dir/$::partition.$corner.lib]
}

proc level_gds {} {
    return [list $::partition_dir/final.gds]
}

# FLOORPLAN

set channel_width 39.84          ;# 83 sites, the widest site multiple within the 40 um limit
set die_size {2242.08 2566.62}  ;# frozen at RTL freeze
set arm_height 661.50          ;# frozen at RTL freeze; holds all top logic and both top SRAMs
set target_utilization 0.60    ;# of the arm less SRAMs and halos, reported against the frozen arm
set horizontal_wire_per_area 1.7  ;# um of Metal3 and Metal5 route per um2 of cell area
set horizontal_usage 0.8       ;# of the horizontal tracks left after the adjustments
set channel_density 10         ;# percent of a channel open to cells
set halo 20.0
set row_height 3.78
set site_width 0.48
set core_margin_x 1.92
set core_margin_y 3.78

# Partitions by instance name, with the orientation that turns each pin corner to the centre.
set partition_places {
    u_chan0 north west R0
    u_chan1 north east MY
    u_chan2 south west MX
    u_chan3 south east R180
}

# PINS

set edge_pin_pitch 2.52        ;# six Metal3 tracks
set south_pin_pitch 0.96       ;# two tracks, on Metal2 and Metal4 alternately

# POWER

set rail_width 0.44
set metal5_strap_width 2.0
set metal5_strap_pitch 11.34    ;# over the SRAMs only
set topmetal1_strap_width 4.0
set topmetal1_strap_pitch 60.0
set topmetal1_strap_spacing 12.0
set topmetal2_strap_width 5.0
set topmetal2_strap_pitch 80.0

# ROUTING

set min_routing_layer Metal2
set max_routing_layer TopMetal1

# PLACEMENT

set place_density 0.70

# SCAN

set scan_chains {
    {clk {scan_in[16] scan_in[17] scan_in[18]} {scan_out[16] scan_out[17] scan_out[18]}}
    {reg_clk {scan_in[19]} {scan_out[19]}}
}
# Buffers on nets that pass a partition start over it, where there are no rows.
set detail_place_args {-max_displacement {2000 300}}
