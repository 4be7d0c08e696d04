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

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
