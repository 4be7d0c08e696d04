# ANTENNA HELP
# Sourced by the floorplan, global route, detailed route and ECO stages of both levels.

# The top holds each net from a pin to its port buffer against repair. repair_antennas
# refuses to put a diode on a held net (ODB-0373), yet a diode changes neither the
# net's driver nor its load, so the hold is lifted for the repair and set again after.
proc repair_antennas_on_held_nets {args} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    set failed [catch {repair_antennas {*}$args} message options]
    foreach net $held {
        $net setDoNotTouch 1
    }
    puts "antenna repair: [llength $held] held nets released and held again"
    return -options $options $message
}

# The partition's abstract gives each pin the gate and diffusion areas behind it, but
# not the partition's own wire to them, so a net across the partition's edge gets a
# diode of its own at the top as well: beside the partition's input pin, and beside
# each top gate that a partition output drives. The diodes are placed before global
# routing and legalized with the rest.
proc place_partition_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set diode_width [$master getWidth]
    set count 0
    foreach inst [$block getInsts] {
        if {![$inst isBlock] || [[$inst getMaster] getName] ne $::partition} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                # The pin lies on the partition's edge; the diode goes just outside it.
                lassign [pin_centre $iterm] x y
                set places [list [list $x $y]]
            } elseif {[$iterm isOutputSignal]} {
                set places {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[$load getInst] isBlock]} {
                        lappend places [[$load getInst] getLocation]
                    }
                }
            } else {
                continue
            }
            foreach place $places {
                lassign $place x y
                set name "partition_diode_$count"
                set diode [odb::dbInst_create $block $master $name]
                $diode setLocation [expr {$x - $diode_width / 2}] $y
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
                incr count
            }
        }
    }
    global_connect
    puts "partition diodes: $count"
    return $count
}

# Inside the partition, each gate that an input port reaches gets a diode beside it, so
# that the gate is protected whatever wire the top draws to the pin, and the abstract
# shows the diode's diffusion on the pin.
proc place_input_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            set diode [odb::dbInst_create $block $master "input_diode_$count"]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr count
        }
    }
    global_connect
    puts "input diodes: $count"
    return $count
}

# Each SRAM input that logic drives gets a diode beside its pin. The flow's antenna
# check leaves out the Metal2 inside the SRAM behind each pin, which the kit's deck
# counts: on release run r2's partition, bank 0's A_ADDR[4] (net135), whose gate side
# reaches its driver only through a Metal5 jumper, read 185.75 against 200 there, while
# the deck made stricter read 260 (184 from Metal4, 75 from Metal2, nearly all of it
# inside the SRAM). A diode at the pin protects the gate whatever the router draws.
# Nets from tie cells carry no long wire and get none. Legalized with the rest, two
# thirds of a trial's diodes went over 40 um from their pins, and the legalizer's row
# check fails a cell inside a halo, fixed or not. So each diode is fixed (FIRM) in the
# first rows beyond the halo on the pin's side, in the free site nearest its pin,
# counting the distance along the row and the row's distance from the halo.
#
# The diodes are placed at the floorplan, before global placement, so that the placer
# and the timing repair work around them. Release attempt r4 placed them at global
# route, fixed at their pins' x, and the legalizer moved the logic aside: under the
# capture buffer 140 diodes took the two rows of its read register, and the write-data
# drivers of the capture packer and their fanout buffers moved up to 80 um east
# (partition setup +0.013 ns, against +0.177 ns in release run r2 without the diodes).
# Placed after timing-driven placement into free sites only, 74 of 248 diodes found
# none within 40 um of their pins. Each diode keeps the pin that it serves as a
# property and stays unconnected until global routing joins it to that pin's net, so
# that the clock tree stage, which moves the SRAM clock pins to leaves of the register
# tree, and the repairs see no diode on a net.
proc place_macro_input_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set diode_width [$master getWidth]
    set max_shift [expr {round(40.0 * [$block getDbUnitsPerMicron])}]
    set count 0
    set far 0
    set worst_shift 0
    set macros {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock] && [[$inst getMaster] getName] in $::srams} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set macro_box [$inst getBBox]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set tied 0
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                lappend pins [list {*}[pin_centre $iterm] $net [[$iterm getMTerm] getName]]
            }
        }
        if {[llength $pins] == 0} {
            continue
        }
        set gaps [band_gaps $block $macro_box]
        foreach pin [lsort -integer -index 0 $pins] {
            lassign $pin x y net
            set below [expr {$y - [$macro_box yMin] < [$macro_box yMax] - $y}]
            set target [expr {$x - $diode_width / 2}]
            set best ""
            dict for {row row_gaps} $gaps {
                set box [$row getBBox]
                if {$below != ([$box yMax] <= [$macro_box yMin])} {
                    continue
                }
                set row_distance [expr {$below ? [$macro_box yMin] - [$box yMax] : [$box yMin] - [$macro_box yMax]}]
                set site_width [[$row getSite] getWidth]
                set origin [$box xMin]
                foreach gap $row_gaps {
                    lassign $gap g1 g2
                    set lo [expr {$origin + (($g1 - $origin + $site_width - 1) / $site_width) * $site_width}]
                    set hi [expr {$origin + (($g2 - $diode_width - $origin) / $site_width) * $site_width}]
                    if {$lo > $hi} {
                        continue
                    }
                    set left [expr {$origin + round(double($target - $origin) / $site_width) * $site_width}]
                    set left [expr {min(max($left, $lo), $hi)}]
                    set cost [expr {abs($left - $target) + $row_distance}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $row $left [expr {abs($left - $target)}]]
                    }
                }
            }
            if {$best eq "" || [lindex $best 3] > $max_shift} {
                incr far
                continue
            }
            lassign $best cost row left shift
            set worst_shift [expr {max($worst_shift, $shift)}]
            set box [$row getBBox]
            set diode [odb::dbInst_create $block $master "sram_diode_$count"]
            $diode setOrient [$row getOrient]
            $diode setLocation $left [$box yMin]
            $diode setPlacementStatus FIRM
            odb::dbStringProperty_create $diode sram_pin "[$inst getName]/[lindex $pin 3]"
            # The diode's sites are no longer free.
            set row_gaps {}
            foreach gap [dict get $gaps $row] {
                lassign $gap g1 g2
                if {$left >= $g1 && $left + $diode_width <= $g2} {
                    if {$left > $g1} {
                        lappend row_gaps [list $g1 $left]
                    }
                    if {$g2 > $left + $diode_width} {
                        lappend row_gaps [list [expr {$left + $diode_width}] $g2]
                    }
                } else {
                    lappend row_gaps $gap
                }
            }
            dict set gaps $row $row_gaps
            incr count
        }
    }
    puts "SRAM input diodes: $count in free sites, farthest [format %.2f [expr {$worst_shift / double([$block getDbUnitsPerMicron])}]] um along the row from its pin; $far without a free site within 40 um"
    if {$far > 0} {
        error "$far SRAM input pins have no free site for a diode within 40 um"
    }
    return $count
}

# Joins each SRAM input diode to the net of the pin that it serves, and fails where a
# diode, its pin or the pin's net is missing.
proc connect_macro_input_diodes {} {
    set block [ord::get_db_block]
    set count 0
    set moved 0
    foreach diode [$block getInsts] {
        if {![string match sram_diode_* [$diode getName]]} {
            continue
        }
        set property [odb::dbStringProperty_find $diode sram_pin]
        if {$property eq "NULL"} {
            error "[$diode getName] names no SRAM pin"
        }
        set pin_name [$property getValue]
        set slash [string last / $pin_name]
        set macro [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$macro eq "NULL"} {
            error "[$diode getName]: no SRAM [string range $pin_name 0 [expr {$slash - 1}]]"
        }
        set iterm [$macro findITerm [string range $pin_name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "[$diode getName]: no net at $pin_name"
        }
        set diode_iterm [$diode findITerm A]
        if {[$diode_iterm getNet] ne [$iterm getNet]} {
            if {[$diode_iterm getNet] ne "NULL"} {
                $diode_iterm disconnect
            }
            $diode_iterm connect [$iterm getNet]
            incr moved
        }
        incr count
    }
    if {$count == 0} {
        error "no SRAM input diodes found"
    }
    puts "SRAM input diodes: $count, $moved joined to their pin's net"
    return $count
}

# The free stretches of the rows just beyond the halo beside a macro's edges (the first
# four rows below it and above it), as a dict from row to a list of {x1 x2} in database
# units. Every placed cell counts as taken.
proc band_gaps {block macro_box} {
    set halo [expr {round($::halo * [$block getDbUnitsPerMicron])}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= [$macro_box xMin] - $halo || [$box xMin] >= [$macro_box xMax] + $halo} {
            continue
        }
        set distance [expr {max([$macro_box yMin] - [$box yMax], [$box yMin] - [$macro_box yMax])}]
        if {$distance >= $halo && $distance < $halo + 4 * [$box dy]} {
            lappend rows $row
            set used($row) {}
        }
    }
    if {[llength $rows] == 0} {
        return [dict create]
    }
    set band_low [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
    set band_high [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
    foreach other [$block getInsts] {
        if {[$other isBlock] || [$other getPlacementStatus] eq "UNPLACED"} {
            continue
        }
        set box [$other getBBox]
        if {[$box yMax] <= $band_low || [$box yMin] >= $band_high} {
            continue
        }
        foreach row $rows {
            set row_box [$row getBBox]
            if {[$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]
                    && [$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax]} {
                lappend used($row) [list [$box xMin] [$box xMax]]
            }
        }
    }
    set gaps [dict create]
    foreach row $rows {
        set row_box [$row getBBox]
        set x [$row_box xMin]
        set row_gaps {}
        foreach interval [lsort -integer -index 0 $used($row)] {
            lassign $interval x1 x2
            if {$x1 > $x} {
                lappend row_gaps [list $x $x1]
            }
            set x [expr {max($x, $x2)}]
        }
        if {[$row_box xMax] > $x} {
            lappend row_gaps [list $x [$row_box xMax]]
        }
        dict set gaps $row $row_gaps
    }
    return $gaps
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
