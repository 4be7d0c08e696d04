# STAGE CHECKS

# Each check raises an error, so the stage and its make rule fail.

proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} {
            error "macro $name is not placed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macro $name lies outside the die"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                    && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    puts "macros legal: [llength $macros]"
}

# Cells off their rows (global placement) can't meet the rails yet, so then only the grid is checked.
proc check_supplies {{legalized 1}} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$unconnected < 10} {
                    puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr unconnected
            }
        }
    }
    if {$unconnected > 0} {
        error "$unconnected supply pins are not on a supply net"
    }
    set option [expr {$legalized ? {} : {-floorplanning}}]
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$option
    }
}

# Unconstrained endpoints, unclocked registers, missing output delays, loops and clock
# definitions. An input without an input delay is allowed: the resets are bounded by
# set_max_delay instead.
proc check_constraints {report_file} {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -loops \
        -generated_clocks -multiple_clock > $report_file
    set channel [open $report_file]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        puts $text
        error "check_setup reports problems, see $report_file"
    }
}
