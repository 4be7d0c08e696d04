set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(POWER_CORNER)

if {[catch {
    # The flow's platform copy of the cell views, as the flow and sign-off read them.
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}.lib
    foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
        read_liberty $kit/sg13g2_sram/lib/${sram}_${corner}.lib
    }
    read_verilog $::env(POWER_PARTITION_NETLIST)
    read_verilog $::env(POWER_TOP_NETLIST)
    link_design ofdr_top

    if {$::env(POWER_TOP_SPEF) ne ""} {
        read_spef $::env(POWER_TOP_SPEF)
        foreach partition [get_cells -filter "ref_name == ofdr_chan" *] {
            read_spef -path [get_full_name $partition] $::env(POWER_PARTITION_SPEF)
        }
    }
    read_sdc constraints/ofdr_top_func.sdc
    set_propagated_clock [all_clocks]

    # ACTIVITY
    read_vcd -scope ofdr_tb/dut $::env(POWER_VCD)
    report_activity_annotation

    # Six digits: with the default three, a total of 166 mW reads to the nearest mW.
    report_power -digits 6
} message]} {
    puts "FAIL  $message"
    exit 1
}
puts "idle_power: done"
