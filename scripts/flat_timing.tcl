set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The flow and sign-off read the cell views of the flow's platform, which differ from
# the kit's own copies (a partition path read 0.23 ns slower with the kit's).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_lib(slow) $platform/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

if {[catch {
    set inputs [list $cell_lib($corner) constraints/ofdr_top_$mode.sdc]
    foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF} {
        lappend inputs $::env($name)
    }
    foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
        lappend inputs $kit/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
    }
    foreach path $inputs {
        if {![file exists $path]} {
            error "missing $path"
        }
    }

    # LINK BOTH LEVELS
    foreach lib [concat [lindex $inputs 0] [lrange $inputs 6 end]] {
        read_liberty $lib
    }
    read_verilog $::env(FLAT_PARTITION_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design ofdr_top
    set partitions [get_cells -filter "ref_name == ofdr_chan" *]
    if {[llength $partitions] != 4} {
        error "expected 4 partitions in the top netlist, found [llength $partitions]"
    }

    # PARASITICS
    read_spef $::env(FLAT_TOP_SPEF)
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $::env(FLAT_PARTITION_SPEF)
    }

    # The port budgets count from the clocks' mean arrival once the tree is built.
    set ::clock_tree_built 1
    read_sdc constraints/ofdr_top_$mode.sdc
    set_propagated_clock [all_clocks]

    # SLACK
    foreach {check limit} {setup max hold min} {
        set wns [worst_slack -$limit]
        set tns [total_negative_slack -$limit]
        puts [format "RESULT %s %s %s wns %.3f tns %.3f" $mode $corner $check $wns $tns]
    }

    # PARTITION RESETS
    # In the functional mode each partition's reset comes from its own synchronizer at
    # the top; recovery (max) and removal (min) are read at the partition's flops, on
    # the worst path through the partition's reset pin. In the shift mode test_mode
    # takes the reset straight from the rst_n pin, whose hold is false by the SDC, so
    # there is no removal check to read.
    if {$mode eq "func"} {
        foreach partition $partitions {
            set name [get_full_name $partition]
            foreach {check limit} {recovery max removal min} {
                set paths [find_timing_paths -through [get_pins $name/rst_n] -path_delay $limit \
                    -group_path_count 1 -endpoint_path_count 1]
                if {[llength $paths] == 0} {
                    error "no $check path through $name/rst_n"
                }
                set path [lindex $paths 0]
                set startpoint [get_full_name [get_property $path startpoint]]
                set endpoint [get_full_name [get_property $path endpoint]]
                puts [format "RESET %s %s %s slack %.3f from %s to %s" $corner $name $check \
                    [get_property $path slack] $startpoint $endpoint]
            }
        }
    }
} message]} {
    puts "FAIL  $message"
    exit 1
}
puts "flat_timing: done"
