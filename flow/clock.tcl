# CLOCK TREE HELPERS

proc sram_clock_iterms {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc detach_sram_clock_pins {} {
    set detached {}
    foreach iterm [sram_clock_iterms] {
        lappend detached [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
    puts "SRAM clock pins detached: [llength $detached]"
    return $detached
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each pin joins the nearest leaf net of its own clock that still has room under the fanout limit.
proc attach_sram_clock_pins {detached} {
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaves [list $inst [$iterm getNet]]
            }
        }
    }
    foreach entry $detached {
        lassign $entry iterm root_name
        lassign [iterm_center $iterm] x y
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign $leaf inst net
            if {[llength [$net getITerms]] > 8} {
                continue
            }
            if {![string match *_$root_name [$net getName]]} {
                continue
            }
            lassign [$inst getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no leaf clock net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        $iterm connect $best
        puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] -> [$best getName]\
            ([format %.1f [expr {$best_distance / 1000.0}]] um)"
    }
}

# STAGE REPORT

proc cell_area_um2 {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match sg13g2_fill* [$master getName]] \
                && ![string match sg13g2_decap* [$master getName]]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
        }
    }
    return $area
}

proc write_stage_report {path} {
    set report [open $path w]
    puts $report "cells [llength [get_cells *]]"
    puts $report "wns_ns [format %.3f [sta::worst_slack -max]]"
    puts $report "tns_ns [format %.3f [sta::total_negative_slack -max]]"
    puts $report "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
    puts $report "hold_tns_ns [format %.3f [sta::total_negative_slack -min]]"
    puts $report "cell_area_um2 [format %.0f [cell_area_um2]]"
    close $report
}

# LEGALIZATION HELP

# Repair puts new buffers on the straight line of their net, which at the top can lie
# over a partition, an SRAM or a channel between partitions that is nearly closed to
# cells. Such cells are moved to the edge of that area that faces the die's middle,
# where the top's rows are, before they are legalized.
proc pull_cells_off_macros {{margin_um 2.0}} {
    set block [ord::get_db_block]
    set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    # A channel reaches the die's edge, where its pins and their buffers sit below the rows.
    set reach [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] < 50.0} {
            set box [$blockage getBBox]
            set y1 [expr {[$box yMin] - [$die yMin] < $reach ? [$die yMin] : [$box yMin]}]
            set y2 [expr {[$die yMax] - [$box yMax] < $reach ? [$die yMax] : [$box yMax]}]
            set reached [odb::Rect]
            $reached init [$box xMin] $y1 [$box xMax] $y2
            lappend boxes $reached
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isBlock] || [$inst getPlacementStatus] ni {PLACED UNPLACED}} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach box $boxes {
            if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
                continue
            }
            if {[$box yMax] <= $middle} {
                set y [expr {[$box yMax] + $margin}]
            } else {
                set y [expr {[$box yMin] - $margin - [[$inst getMaster] getHeight]}]
            }
            $inst setLocation $x $y
            incr moved
            break
        }
    }
    puts "cells moved off macros and channels: $moved"
}

# A failed legalization leaves its database behind for the layout viewer.
proc legalize {db_path} {
    pull_cells_off_macros
    if {[catch {detailed_placement {*}$::detail_place_args} message]} {
        write_db $db_path
        error "$message (database in $db_path)"
    }
}
