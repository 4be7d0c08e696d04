source flow/settings_common.tcl
source flow/settings_top.tcl
source flow/checks.tcl
source flow/clock.tcl
source flow/antenna.tcl

set eco_dir [env_or ECO_DIR build/ofdr_top_eco1]

read_design_views {slow fast}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_adjustments $max_routing_layer
source $eco_dir/cone.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc cell_place {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_place $inst]
}
global_route -start_incremental

# NEW CELLS
# Each goes beside the registers whose pins move to it.
set touched {}
set loads {}
set load_nets {}
foreach entry $eco_pins {
    lassign $entry cell pin kind net
    set inst [$block findInst $cell]
    if {$inst ne "NULL" && [lsearch -index 0 $eco_cells $cell] < 0} {
        lappend loads $inst
        lappend load_nets [[$inst findITerm $pin] getNet]
    }
}
if {[llength $loads] == 0} {
    error "the patch moves no register pin"
}
set x 0
set y 0
foreach inst $loads {
    lassign [$inst getLocation] lx ly
    incr x $lx
    incr y $ly
}
set x [expr {$x / [llength $loads]}]
set y [expr {$y / [llength $loads]}]

foreach entry $eco_cells {
    lassign $entry cell master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $cell]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "ECO: added $cell ($master_name)"
}

# A routed net of the patch may be any net of its buffer tree; the one with a pin
# nearest the new cells is taken, so that the new branch stays short.
proc buffer_tree {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate4sd[123])_} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    return $nets
}

proc nearest_net {nets x y} {
    set best ""
    set best_distance inf
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

foreach entry $eco_pins {
    lassign $entry cell pin kind net_name
    set iterm [[$block findInst $cell] findITerm $pin]
    if {$kind eq "new"} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
    } else {
        set root [$block findNet $net_name]
        if {$root eq "NULL"} {
            error "no net $net_name in the routed database"
        }
        set tree [buffer_tree $root]
        set net [nearest_net $tree $x $y]
        foreach candidate $tree {
            if {$candidate in $load_nets} {
                set net $candidate
            }
        }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    puts "ECO: $cell/$pin on [$net getName][expr {$old eq "NULL" ? "" : " (was [$old getName])"}]"
}

# PLACEMENT
# Each new cell takes the run of abutting fill cells nearest its loads that is wide
# enough for it; the rest of that run is filled again. No other cell moves.
proc fill_runs {block fill_cells} {
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $fill_cells} {
            lassign [$inst getLocation] fx fy
            dict lappend rows $fy [list $fx [[$inst getMaster] getWidth] $inst]
        }
    }
    set runs {}
    dict for {fy cells} $rows {
        set run {}
        set run_end -1
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell fx width inst
            if {$fx != $run_end && [llength $run] > 0} {
                lappend runs [list $fy $run]
                set run {}
            }
            lappend run $inst
            set run_end [expr {$fx + $width}]
        }
        lappend runs [list $fy $run]
    }
    return $runs
}

set runs [fill_runs $block $fill_cells]
set removed {}
foreach entry $eco_cells {
    set inst [$block findInst [lindex $entry 0]]
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_distance inf
    foreach run $runs {
        lassign $run fy cells
        lassign [[lindex $cells 0] getLocation] run_x
        set last [lindex $cells end]
        set run_end [expr {[lindex [$last getLocation] 0] + [[$last getMaster] getWidth]}]
        if {$run_end - $run_x < $width} {
            continue
        }
        set place_x [expr {max($run_x, min($x, $run_end - $width))}]
        set distance [expr {abs($place_x - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best [list $place_x $fy $cells]
            set best_distance $distance
        }
    }
    if {[llength $best] == 0} {
        error "no free run for [$inst getName]"
    }
    lassign $best place_x place_y cells
    set orient [[lindex $cells 0] getOrient]
    foreach fill $cells {
        lassign [$fill getLocation] fx
        if {$fx < $place_x + $width && $fx + [[$fill getMaster] getWidth] > $place_x} {
            lappend removed [$fill getName]
            odb::dbInst_destroy $fill
        }
    }
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    set runs [fill_runs $block $fill_cells]
}
puts "ECO: [llength $removed] fill cells cleared: [join $removed { }]"
filler_placement -prefix eco1_fill_ $fill_cells
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [cell_place $inst]} {
        incr moved
        puts "ECO: moved $name"
    }
}
foreach entry $eco_cells {
    set inst [$block findInst [lindex $entry 0]]
    lassign [$inst getLocation] cx cy
    puts "ECO: [$inst getName] at [format {%.2f %.2f} [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] um"
}

# ROUTING
# Only the nets whose pins changed are routed again.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [llength $eco_cells] cells added, [llength $removed] fill cells replaced, $moved cells moved,\
    [dict size $touched] nets rerouted: [join [dict keys $touched] { }]"
global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt

# The clock tree's non-default rules are lifted while the router runs. It reads 1.1's
# clock wires beside the rails as breaking their double spacing, where the kit's rules
# hold, and rerouted 15 nets far from the change in a trial, nine of them clock nets.
# Without the rules it wrote those wires back in the same places in a trial, but
# without their rule markers, so a copy of each wire is kept, detached from every net,
# and put back with its rule after routing.
set held {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    set holder [odb::dbNet_create $block eco1_held]
    set copy [odb::dbWire_create $holder]
    $copy append [$net getWire]
    $copy detach
    odb::dbNet_destroy $holder
    lappend held [list $net $rule $copy]
    $net setNonDefaultRule NULL
}
puts "ECO: [llength $held] clock nets held with their wires"

set_thread_count [env_or NUM_THREADS 4]
detailed_route -output_drc $eco_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas_on_held_nets -ratio_margin 30
    detailed_route -output_drc $eco_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
    incr rounds
}
check_antennas -report_file $eco_dir/eco_antenna.rpt
# Sign-off's routing and DRC checks would find a new wire that a put-back one crosses.
foreach entry $held {
    lassign $entry net rule copy
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setNonDefaultRule $rule
}

# A diode from antenna repair needs a free site.
filler_placement -prefix eco1_fill_ $fill_cells
check_placement -verbose
global_connect
check_supplies

write_stage $eco_dir/eco.odb
