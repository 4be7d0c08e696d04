# ANTENNA HELP
# Sourced by the global route, detailed route and ECO stages of both levels.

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
# first rows beyond the halo on the pin's side, about 23 um from the pin, clear of the
# fixed cells and of the other diodes; the legalizer then moves the logic aside.
proc place_macro_input_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set diode_width [$master getWidth]
    set count 0
    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isBlock] || [[$inst getMaster] getName] ni $::srams} {
            continue
        }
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
                lappend pins [list {*}[pin_centre $iterm] $net]
            }
        }
        # The fixed cells (taps, macros, diodes) in the bands above and below the macro.
        set reach [expr {round($::halo * [$block getDbUnitsPerMicron])}]
        set taken {}
        foreach other [$block getInsts] {
            set box [$other getBBox]
            if {[$other getPlacementStatus] in {PLACED UNPLACED SUGGESTED}} {
                continue
            }
            if {[$box xMax] > [$macro_box xMin] - 2 * $reach && [$box xMin] < [$macro_box xMax] + 2 * $reach
                    && [$box yMax] > [$macro_box yMin] - 2 * $reach && [$box yMin] < [$macro_box yMax] + 2 * $reach} {
                lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach pin [lsort -integer -index 0 $pins] {
            lassign $pin x y net
            set below [expr {$y - [$macro_box yMin] < [$macro_box yMax] - $y}]
            set place [halo_site $block $macro_box $below [expr {$x - $diode_width / 2}] $diode_width $taken]
            if {$place eq ""} {
                incr unplaced
                continue
            }
            set diode [odb::dbInst_create $block $master "sram_diode_$count"]
            $diode setOrient [lindex $place 2]
            $diode setLocation {*}[lrange $place 0 1]
            $diode setPlacementStatus FIRM
            set box [$diode getBBox]
            lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            [$diode findITerm A] connect $net
            incr count
        }
    }
    global_connect
    puts "SRAM input diodes: $count, $unplaced without a free place beside the halo"
    if {$unplaced > 0} {
        error "$unplaced SRAM input pins have no diode"
    }
    return $count
}

# The lower left corner of a free place of the given width in the rows just beyond the
# halo beside a macro's edge (below it or above it), nearest the edge first, with the
# row's orientation, or "". Taken lists the boxes of the fixed cells near the macro.
proc halo_site {block macro_box below x width taken} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x || [$box xMax] < $x + $width} {
            continue
        }
        if {$below} {
            set distance [expr {[$macro_box yMin] - [$box yMax]}]
        } else {
            set distance [expr {[$box yMin] - [$macro_box yMax]}]
        }
        set halo [expr {round($::halo * [$block getDbUnitsPerMicron])}]
        if {$distance >= $halo && $distance < $halo + 4 * [$box dy]} {
            lappend rows [list $distance $row]
        }
    }
    foreach entry [lsort -integer -index 0 $rows] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set origin [$box xMin]
        set left [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
        set free 1
        foreach other $taken {
            lassign $other x1 y1 x2 y2
            if {$x1 < $left + $width && $left < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2} {
                set free 0
                break
            }
        }
        if {$free} {
            return [list $left [$box yMin] [$row getOrient]]
        }
    }
    return ""
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
