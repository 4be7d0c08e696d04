source flow/settings_common.tcl

set failures 0
set checked 0

proc result {ok message} {
    incr ::checked
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

proc load_block {path} {
    if {![file exists $path]} {
        error "no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc um {block dbu} {
    return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

# Area of the union of boxes {x1 y1 x2 y2}, by compressed coordinates.
proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$x1 <= $xa && $xb <= $x2 && $y1 <= $ya && $yb <= $y2} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

proc box_of {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc touches {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# The die box starts at the origin and has the frozen size, in the settings and in the database.
proc die_result {block what setting frozen} {
    lassign $frozen width height
    result [expr {abs([lindex $setting 0] - $width) < 0.005 && abs([lindex $setting 1] - $height) < 0.005}] \
        "$what die size is frozen at $width x $height um (flow: [join $setting { x }])"
    lassign [box_of [$block getDieArea]] x1 y1 x2 y2
    set box [list [um $block $x1] [um $block $y1] [um $block $x2] [um $block $y2]]
    result [expr {$x1 == 0 && $y1 == 0 && abs([lindex $box 2] - $width) < 0.005 && abs([lindex $box 3] - $height) < 0.005}] \
        [format "%s die box is (0, 0) to (%.2f, %.2f) um (database: (%.2f, %.2f) to (%.2f, %.2f))" $what $width $height {*}$box]
}

proc layer_index {name} {
    return [lsearch -exact {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} $name]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$bterm eq "NULL"} {
        return NULL
    }
    return [$bterm getNet]
}

# The scan data pins and buffer inputs that a net reaches, passing through buffers.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            set out [$inst findITerm X]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend found {*}[scan_loads [$out getNet]]
            }
        }
    }
    return $found
}

proc reaches_port {net name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name || [$bterm getName] eq [string map {[ \\[ ] \\]} $name]} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            set out [$inst findITerm X]
            if {$out ne "NULL" && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $name]} {
                return 1
            }
        }
    }
    return 0
}

# A check that can't run (a missing database or setting) fails the script.
if {[catch {
    # FLOW SETTINGS: PARTITION

    source flow/settings_chan.tcl

    result [expr {abs($target_utilization - 0.54) < 0.005}] \
        "partition starts at 54% utilization (flow: [expr {100 * $target_utilization}]%)"
    result [expr {$max_routing_layer eq "Metal5"}] "partition routes up to Metal5 (flow: $max_routing_layer)"
    result [expr {[layer_index $min_routing_layer] >= 0 && [layer_index $min_routing_layer] <= [layer_index Metal5]}] \
        "partition's lowest routing layer $min_routing_layer lies in Metal1 to Metal5"

    set chain_inputs {}
    set chain_outputs {}
    foreach group $scan_chains {
        lassign $group clock_port inputs outputs
        lappend chain_inputs {*}$inputs
        lappend chain_outputs {*}$outputs
    }
    result [expr {[llength $chain_inputs] == 4 && [llength $chain_outputs] == 4}] \
        "partition has 4 scan chains (flow: [llength $chain_inputs])"

    # PARTITION FLOORPLAN

    set block [load_block $build_dir/2_floorplan.odb]
    set die [box_of [$block getDieArea]]
    die_result $block "partition" $die_size {1099.20 948.78}
    set core [box_of [$block getCoreArea]]
    lassign $core core_x1 core_y1 core_x2 core_y2
    set core_area [expr {[um $block [expr {$core_x2 - $core_x1}]] * [um $block [expr {$core_y2 - $core_y1}]]}]

    set macros {}
    set keepouts {}
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macros $inst
            lappend keepouts [box_of [$inst getBBox]]
        } else {
            set cell_area [expr {$cell_area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
        }
    }
    set halos {}
    foreach blockage [$block getBlockages] {
        lappend halos [box_of [$blockage getBBox]]
    }
    lappend keepouts {*}$halos
    set dbu [$block getDbUnitsPerMicron]
    set free_area [expr {$core_area - [union_area $keepouts] / double($dbu * $dbu)}]
    set utilization [expr {100.0 * $cell_area / $free_area}]
    result [expr {abs($utilization - 54.0) <= 2.0}] \
        [format "utilization of the core less macros and halos is near 54%% (%.1f%%)" $utilization]

    # Macros by master and name
    set expected {
        RM_IHPSG13_1P_256x64* *           R0 "capture buffer, pins down"
        RM_IHPSG13_2P_256x32* *bank0*     R0 "bank 0, pins down"
        RM_IHPSG13_2P_256x32* *bank1*     MX "bank 1, pins up"
    }
    foreach {master_pattern name_pattern orientation what} $expected {
        set found {}
        foreach inst $macros {
            if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            result 0 "$what: [llength $found] macros match, one expected"
            continue
        }
        set inst [lindex $found 0]
        result [expr {[$inst getOrient] eq $orientation}] "$what is $orientation ([$inst getName] is [$inst getOrient])"
        set next_to 0
        foreach halo $halos {
            incr next_to [touches [box_of [$inst getBBox]] $halo]
        }
        result [expr {$next_to > 0}] "$what has a keep-out along its logic side ($next_to)"
    }
    result [expr {[llength $macros] == 3}] "partition holds 3 macros ([llength $macros])"

    # Pins on the inner corner's edges: south and east in the R0 copy
    lassign $die die_x1 die_y1 die_x2 die_y2
    set misplaced {}
    set high {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                set box [box_of $shape]
                lassign $box x1 y1 x2 y2
                if {$y1 != $die_y1 && $x2 != $die_x2} {
                    lappend misplaced [$bterm getName]
                }
                if {[layer_index [[$shape getTechLayer] getName]] > [layer_index Metal5]} {
                    lappend high [$bterm getName]
                }
            }
        }
    }
    result [expr {[llength [$block getBTerms]] > 0 && [llength $misplaced] == 0}] \
        "every pin lies on the south or east edge ([llength $misplaced] elsewhere: [lrange $misplaced 0 4])"
    result [expr {[llength $high] == 0}] "no pin lies above Metal5 ([llength $high])"

    # PARTITION SCAN CHAINS

    set block [load_block [env_or PLACED_DB $build_dir/4_place.odb]]

    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    set plain_flops 0
    foreach inst [$block getInsts] {
        if {[regexp {^sg13g2_dfrbpq?_} [[$inst getMaster] getName]]} {
            incr plain_flops
        }
    }
    result [expr {$plain_flops == 0}] "every flop is a scan flop ($plain_flops plain, $scan_flops scan)"

    set stitched 0
    set complete 0
    foreach input $chain_inputs output $chain_outputs {
        set net [port_net $block $input]
        if {$net eq "NULL"} {
            result 0 "chain $input: no port or net"
            continue
        }
        set length 0
        set last NULL
        set seen [dict create]
        while {1} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                break
            }
            set last [lindex $loads 0]
            if {[dict exists $seen $last]} {
                break
            }
            dict set seen $last 1
            incr length
            set net [[$last findITerm Q] getNet]
            if {$net eq "NULL"} {
                break
            }
        }
        set ends [expr {$net ne "NULL" && [reaches_port $net $output]}]
        set on_synchronizer [expr {$last ne "NULL" && [string match *sync_stage1_reg* [$last getName]]}]
        result [expr {$length > 0 && $ends && !$on_synchronizer}] \
            "chain $input -> $output: $length flops, [expr {$ends ? {reaches} : {misses}}] its output[expr {$on_synchronizer ? {, ends on a synchronizer's first stage} : {}}]"
        incr stitched $length
    }
    result [expr {$stitched == $scan_flops}] "the chains hold every scan flop ($stitched of $scan_flops)"

    # TOP

    set max_routing_layer ""
    source flow/settings_top.tcl
    result [expr {$max_routing_layer eq "TopMetal1"}] "top routes up to TopMetal1 (flow: $max_routing_layer)"
    result [expr {abs($arm_height - 661.50) < 0.005}] "top arm height is frozen at 661.50 um (flow: $arm_height)"

    # The top's floorplan needs the routed partition, so it is held only where a run gives it.
    if {[info exists ::env(TOP_FLOORPLAN_DB)]} {
        die_result [load_block $::env(TOP_FLOORPLAN_DB)] "top" $die_size {2242.08 2566.62}
    } else {
        puts "note  top die box not checked: TOP_FLOORPLAN_DB not given"
    }
} message]} {
    result 0 "could not run: $message"
}

puts "$checked checks, $failures failed"
if {$failures > 0} {
    exit 1
}
