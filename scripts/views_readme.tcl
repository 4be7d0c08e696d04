lassign $argv design view_dir corners modes out_path

array set corner_name {
    slow slow_1p08V_125C
    typ typ_1p20V_25C
    fast fast_1p32V_m40C
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# {pin {min_rise max_rise}} for each clock pin of a timing model
proc model_clock_paths {path} {
    set text [read_file $path]
    set found [dict create]
    foreach {match pin} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*input;\s*clock\s*:\s*true;} $text] {
        set start [string first $match $text]
        set end [string first "pin(" $text [expr {$start + [string length $match]}]]
        set block [string range $text $start $end]
        set times {}
        foreach side {min max} {
            set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $side]
            if {![regexp $pattern $block -> time]} {
                error "$path: $pin has no ${side}_clock_tree_path"
            }
            lappend times $time
        }
        dict set found $pin $times
    }
    return $found
}

# Lines of a clock insertion file, one for each clock
proc insertion_lines {path} {
    set lines {}
    foreach line [split [string trim [read_file $path]] \n] {
        if {[string match "clock *" $line]} {
            lappend lines $line
        }
    }
    return $lines
}

proc span {fields kind} {
    if {![dict exists $fields min_${kind}_ns]} {
        return -
    }
    return "[dict get $fields min_${kind}_ns]-[dict get $fields max_${kind}_ns]"
}

set verdict [lindex [split [read_file $view_dir/signoff_inputs.txt] \n] 0]
set physical [string trim [read_file $view_dir/physical_cells.txt]]

set text "$design hand-off views\n\n"
append text "Written by make views (flow/views.mk) from the final database of $design and from\n"
append text "the extraction of the sign-off run that read it (verdict [lindex $verdict 1]). Its inputs:\n\n"
foreach line [lrange [split [string trim [read_file $view_dir/signoff_inputs.txt]] \n] 1 end] {
    append text "    $line\n"
}

append text "\nFILES\n\n"
append text [format "    %-28s %s\n" "$design.gds" "layout with filler cells, the file that sign-off read"]
set antenna [expr {[regexp -line {^\s*ANTENNA(GATE|DIFF)AREA\s} [read_file $view_dir/$design.lef]] ? "and pin antenna data" : "without pin antenna data"}]
append text [format "    %-28s %s\n" "$design.lef" "abstract with pins, obstructions and supply pins, $antenna"]
foreach corner $corners {
    append text [format "    %-28s %s\n" "$design.$corner.lib" "timing model, $corner_name($corner), functional mode"]
}
append text [format "    %-28s %s\n" "$design.v" "netlist with scan"]
append text [format "    %-28s %s\n" "$design.pg.v" "netlist with supply connections, for LVS"]
foreach corner $corners {
    append text [format "    %-28s %s\n" "$design.$corner.spef" "sign-off's extraction, $corner_name($corner)"]
}
foreach mode $modes {
    foreach corner $corners {
        append text [format "    %-28s %s\n" "$design.$mode.$corner.sdc" "$mode constraints as sign-off timed them at $corner_name($corner)"]
    }
}
append text [format "    %-28s %s\n" "sdc/" "the constraint files that sign-off read"]
append text [format "    %-28s %s\n" "check.rpt" "pin and port consistency of the views"]

append text "\nCLOCK LATENCY IN THE TIMING MODELS\n\n"
append text "The arcs of each model start at the clock pin and include the block's own clock tree.\n"
append text "The model's clock tree path arcs give the earliest and latest insertion at its clock\n"
append text "sinks. The insertion below was measured in the session that wrote the model, with the\n"
append text "corner's sign-off extraction and without derates, from the clock port to the clock\n"
append text "pins of the flops, the SRAMs and (at the top) the partitions. A partition's own tree\n"
append text "adds to its clock pin's figure inside its model.\n\n"

append text [format "    %-6s %-8s %-13s %-10s %-13s %-13s %-13s\n" corner clock "model" "flop mean" "flops" "SRAMs" "partitions"]
foreach corner $corners {
    set model [model_clock_paths $view_dir/$design.$corner.lib]
    foreach line [insertion_lines $view_dir/clock_insertion.$corner.txt] {
        set fields [lrange $line 2 end]
        set clock [lindex $line 1]
        set model_span [expr {[dict exists $model $clock] ? [join [lmap time [dict get $model $clock] {format %.3f $time}] -] : "-"}]
        append text [format "    %-6s %-8s %-13s %-10s %-13s %-13s %-13s\n" $corner $clock $model_span \
            [dict get $fields mean_flop_ns] [span $fields flop] [span $fields sram] [span $fields partition]]
    }
}
append text "\nTimes in ns, earliest to latest. The level that instantiates the block must not add\n"
append text "this latency again as a clock latency at the block's clock pin.\n"

append text "\nNOTES\n\n"
append text "- The models are written in functional mode (scan_en and test_mode held low), so those\n"
append text "  two pins carry no arcs and the shift-mode budgets of the scan ports are not modelled.\n"
append text "- The port driving cell and the 5% OCV derates of the constraints are left out of the\n"
append text "  models, so the next level applies its own.\n"
append text "- The models list the supply pins as plain inputs without arcs.\n"
append text "- The slow and fast SPEF files scale all capacitance by their *C_UNIT (1.12 and 0.88 pF),\n"
append text "  as sign-off extracts them. A reader that ignores *C_UNIT gets the typical values.\n"
append text "- Both netlists leave out the cells without signal pins ($physical).\n"
append text "  Antenna diodes have a signal pin and stay in.\n"
append text "- The constraint views refer the port delays to the register nearest the mean clock\n"
append text "  arrival, found on the routed tree of each corner as sign-off found it, so the register\n"
append text "  can differ between corners. The files in sdc/ find it with the sign-off helper that\n"
append text "  they source.\n"

set channel [open $out_path w]
puts -nonewline $channel $text
close $channel
