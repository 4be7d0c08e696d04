# PARTITION

set design ofdr_chan
set build_dir [env_or BUILD_DIR build/ofdr_chan]
set netlist [env_or NETLIST build/ofdr_chan/synth.v]
set func_sdc [env_or SDC constraints/ofdr_chan_func.sdc]

proc level_lefs {} {
    return {}
}

proc level_libs {corner} {
    return {}
}

proc level_gds {} {
    return {}
}

# FLOORPLAN

set target_utilization 0.54
set halo 20.0
set capture_band_rows 4        ;# read register in two rows, write register and hold cells in two
set beside_bank0_width 80.0     ;# cells fixed in the east column beside bank 0
set row_height 3.78
set site_width 0.48
set core_margin_x 1.92           ;# keeps the edge rails and their vias inside the die
set core_margin_y 3.78          ;# rows start on the site grid from the die origin

set die_size {1099.20 948.78}  ;# frozen at RTL freeze

# PINS

set pin_corner_offset 12.0
set south_pin_pitch 2.4        ;# five Metal2 tracks

# POWER

set rail_width 0.44
set metal5_strap_width 2.0
set metal5_strap_pitch 11.34     ;# over the SRAMs only
set topmetal1_strap_width 4.0
set topmetal1_strap_pitch 60.0

# ROUTING

set min_routing_layer Metal2
set max_routing_layer Metal5

# SCAN

set scan_chains {
    {clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}}
}

# PLACEMENT

set place_density 0.70
set detail_place_args {}
