source flow/settings_common.tcl
source flow/settings_[env_or LEVEL chan].tcl

set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)

# One corner per session: with several loaded, the fast model takes the slow
# corner's clock-to-output and hides hold misses at the next level.
read_design_views $corner
read_db $build_dir/final.odb

# CONSTRAINTS

# The driving cell of the ports would be counted into every arc of the model, and
# the next level derates the model's arcs itself, so both commands are skipped
# while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
rename set_timing_derate sdc_set_timing_derate
proc set_driving_cell {args} {}
proc set_timing_derate {args} {}
set ::clock_tree_built 1
read_sdc $func_sdc
rename set_driving_cell {}
rename set_timing_derate {}
rename sdc_set_driving_cell set_driving_cell
rename sdc_set_timing_derate set_timing_derate
set_propagated_clock [all_clocks]

# PARASITICS

read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# CLOCK INSERTION

# Arrival at the clock pins of flops, SRAMs and, at the top, partitions, each from
# the clock's own port and without derates. A partition's model has timing checks at
# its clock pin, so all_registers lists it too; it is counted among the macros only.
proc clock_reaches {pin clock} {
    return [expr {[lsearch -exact [lmap one [get_property $pin clocks] {get_name $one}] $clock] >= 0}]
}

proc insertion_summary {clock} {
    set times [dict create flop {} sram {} partition {}]
    set macros [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [$inst getName] [expr {[string match RM_* [[$inst getMaster] getName]] ? "sram" : "partition"}]
        }
    }
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![dict exists $macros [get_full_name [get_cells -of_objects $pin]]] && [clock_reaches $pin $clock]} {
            dict lappend times flop [get_property $pin arrival_max_rise]
        }
    }
    dict for {name kind} $macros {
        foreach pin [get_pins -of_objects [get_cells $name] -filter direction==input] {
            if {[clock_reaches $pin $clock]} {
                dict lappend times $kind [get_property $pin arrival_max_rise]
            }
        }
    }
    set line [format "clock %s mean_flop_ns %.3f" $clock [mean_clock_arrival $clock]]
    dict for {kind values} $times {
        append line [format " %s_pins %d" $kind [llength $values]]
        if {[llength $values] > 0} {
            append line [format " min_%s_ns %.3f max_%s_ns %.3f" $kind [tcl::mathfunc::min {*}$values] \
                $kind [tcl::mathfunc::max {*}$values]]
        }
    }
    return $line
}

set report [open $view_dir/clock_insertion.$corner.txt w]
puts $report "corner $corner spef [file tail $::env(VIEW_SPEF)]"
foreach clock [all_clocks] {
    puts $report [insertion_summary [get_name $clock]]
}
close $report

# MODEL

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/$design.$corner.lib
