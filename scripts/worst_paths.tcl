# Worst 20 setup paths of the clk group of a routed partition, on sign-off's slow
# extraction, with each path's launch and capture flop output arrival (clock arrival
# plus clock-to-output), data cell count, and the largest move of a data cell between
# the clock-tree database and the final one (a cell added after the tree is named +new).
# An analysis aid for design review C15, not a check:
#   CTS_DB=.../5_cts.odb FINAL_DB=.../final.odb SPEF=.../slow_1p08V_125C.spef LEVEL=chan \
#   BUILD_DIR=/tmp NETLIST=unused openroad -exit -no_init scripts/worst_paths.tcl
source flow/settings_common.tcl
source flow/settings_chan.tcl
read_design_views {slow}
set cts_db [odb::dbDatabase_create]
odb::read_db $cts_db $::env(CTS_DB)
set cts_block [[$cts_db getChip] getBlock]
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]
set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -path_group clk]
set rows {}
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set cells 0
    set worst_move 0.0
    set worst_cell ""
    set launch ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$launch eq ""} { set launch "[get_full_name $pin]@[format %.3f [get_property $point arrival]]" }
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { continue }
        if {[string match */X [get_full_name $pin]] || [string match */Y [get_full_name $pin]]} {
            incr cells
            set old [$cts_block findInst $inst_name]
            if {$old ne "NULL"} {
                set move [expr {(abs([lindex [$inst getLocation] 0] - [lindex [$old getLocation] 0]) + abs([lindex [$inst getLocation] 1] - [lindex [$old getLocation] 1])) / 1000.0}]
                if {$move > $worst_move} { set worst_move $move; set worst_cell $inst_name }
            } else { set worst_cell "$worst_cell +new:$inst_name" }
        }
    }
    lappend rows [list $slack $start $end $cells $launch $worst_move $worst_cell]
}
foreach row $rows {
    lassign $row slack start end cells launch worst_move worst_cell
    set flop [lindex [split $end /] 0]
    set clk_pin [get_pins "$flop/CLK"]
    set capture "?"
    set from_capture [find_timing_paths -from $clk_pin -path_delay max -group_path_count 1]
    if {[llength $from_capture]} {
        set first [lindex [get_property [lindex $from_capture 0] points] 0]
        set capture "[get_full_name [get_property $first pin]]@[format %.3f [get_property $first arrival]]"
    }
    puts [format "W20 %.3f %s -> %s cells %d launch %s capture %s maxmove %.1f %s" $slack $start $end $cells $launch $capture $worst_move $worst_cell]
}
