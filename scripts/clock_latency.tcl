source flow/settings_common.tcl

proc require {path} {
    if {![file exists $path]} {
        error "missing $path"
    }
}

# Largest number of sinks on one net of the clock network, through buffers, inverters and gates.
proc largest_clock_fanout {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return 0
    }
    set pending [list [$bterm getNet]]
    set seen [dict create]
    set largest 0
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr sinks
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$inst isBlock] || [regexp {^sg13g2_(s?dfr|sdfb|dl)} $master]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        set largest [expr {max($largest, $sinks)}]
    }
    return $largest
}

if {[catch {
    set corner $::env(CLOCK_CORNER)
    if {![info exists ::cell_corner($corner)]} {
        error "unknown corner $corner"
    }
    foreach path [list $::env(CLOCK_DB) $::env(CLOCK_SDC) $::env(CLOCK_SPEF) {*}$::env(CLOCK_LIBS)] {
        require $path
    }
    read_db $::env(CLOCK_DB)
    set block [ord::get_db_block]

    # A placed block without a tree has thousands of sinks on one clock net.
    foreach port {clk reg_clk} {
        set fanout [largest_clock_fanout $block $port]
        if {$fanout > 64} {
            error "no clock tree: $fanout sinks on one net of $port in $::env(CLOCK_DB)"
        }
    }

    read_kit_libs $corner
    foreach lib $::env(CLOCK_LIBS) {
        read_liberty $lib
    }
    read_sdc $::env(CLOCK_SDC)
    set_propagated_clock [all_clocks]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    read_spef $::env(CLOCK_SPEF)

    # SINKS
    set out [open $::env(CLOCK_OUT) w]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0} {
            continue
        }
        puts $out "flop [get_name [lindex $clocks 0]] [get_full_name $pin] [get_property $pin arrival_max_rise]"
    }
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {![string match RM_* $master] && $master ne "ofdr_chan"} {
            continue
        }
        foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
            set name [get_name $pin]
            if {($name eq "clk" || [string match {[AB]_CLK} $name]) && [llength [get_property $pin clocks]] > 0} {
                set kind [expr {$master eq "ofdr_chan" ? "partition" : "sram"}]
                puts $out "$kind [get_name [lindex [get_property $pin clocks] 0]] [get_full_name $pin] [get_property $pin arrival_max_rise]"
            }
        }
    }

    # CLOCK ROOTS
    # Arrival at the loads of each clock port: at a partition this is the delay of the
    # port's driving cell, which the top's own buffer at the pin replaces.
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction==input"] {
                puts $out "root [get_name $clock] [get_full_name $pin] [get_property $pin arrival_max_rise]"
            }
        }
    }
    close $out
} message]} {
    puts "FAIL  $message"
    exit 1
}
puts "clock_latency: done"
