# KIT VIEWS

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

# Liberty names by corner; the SRAM views end in a different fast-corner temperature
set cell_corner(slow) slow_1p08V_125C
set cell_corner(typ) typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

set srams {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

# The kit's own SRAM folder comes first: the platform's copy of the 256x64 slow view
# gives its outputs a max_capacitance of 6.4e-14 pF, which stops repair_design (RSZ-0169).
proc sram_view {name suffix} {
    foreach folder [list $::sram_dir $::platform_dir] {
        set path $folder/[expr {$suffix eq ".lef" ? "lef" : "lib"}]/$name$suffix
        if {[file exists $path]} {
            return $path
        }
    }
    error "no view $name$suffix"
}

proc read_kit_lefs {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach sram $::srams {
        read_lef [sram_view $sram .lef]
    }
}

# One corner per session unless a list is given; the first corner is the default for reports.
proc read_kit_libs {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$option $::platform_dir/lib/sg13g2_stdcell_$::cell_corner($corner).lib
        foreach sram $::srams {
            read_liberty {*}$option [sram_view $sram _$::sram_corner($corner).lib]
        }
    }
}

# Kit views and the level's own (the partition's abstract at the top), for one corner or several.
proc read_design_views {corners} {
    read_kit_lefs
    foreach lef [level_lefs] {
        read_lef $lef
    }
    read_kit_libs $corners
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach lib [level_libs $corner] {
            read_liberty {*}$option $lib
        }
    }
}

# CELLS

set tie_low_cell sg13g2_tielo
set tie_high_cell sg13g2_tiehi

# Clock gates are instantiated by the RTL wrappers only; the large flop has no scan twin in use.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ROUTING

# Tracks on the cells' own grid; the platform's Metal1 to Metal5 tracks miss it.
proc make_kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc set_kit_rc {} {
    source $::platform_dir/setRC.tcl
}

# Metal2 carries the cell pins' access, so it gets the largest reserve. Metal3 and
# Metal5 are the only horizontal layers, and Metal3 keeps less reserve than usual:
# the partition's capture buffer buses and the top's whole data flow run sideways.
set routing_adjustment(Metal2) 0.65
set routing_adjustment(Metal3) 0.3
set routing_adjustment(Metal4) 0.15
set routing_adjustment(Metal5) 0.15
set routing_adjustment(TopMetal1) 0.15

proc set_routing_adjustments {top_layer} {
    foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        set_global_routing_layer_adjustment $layer $::routing_adjustment($layer)
        if {$layer eq $top_layer} {
            break
        }
    }
}

# TIMING

set ocv_derate 0.05

proc set_ocv_derates {} {
    set_timing_derate -early [expr {1.0 - $::ocv_derate}]
    set_timing_derate -late [expr {1.0 + $::ocv_derate}]
}

# BUILD

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc write_stage {db_path} {
    file mkdir [file dirname $db_path]
    write_db $db_path.tmp
    file rename -force $db_path.tmp $db_path
}

# CLOCK TREE AND REPAIR

set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set hold_margin 0.05
# Sign-off extracts the slow corner at 1.12 times the nominal capacitance that the
# flow's estimates use, so setup is repaired with margin.
set setup_margin 0.15
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
