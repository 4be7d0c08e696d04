source flow/settings_common.tcl

# The netlist view links against the kit's views and the partition's hand-off views,
# and the constraint view names only objects of that netlist.
read_kit_lefs
foreach lef [env_or VIEW_LEFS ""] {
    read_lef $lef
}
read_kit_libs $::env(CORNER)
foreach lib [env_or VIEW_LIBS ""] {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_DESIGN)
read_sdc $::env(VIEW_SDC)
puts "linked $::env(VIEW_DESIGN): [llength [get_cells *]] cells, [llength [all_clocks]] clocks"
