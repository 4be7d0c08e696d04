source flow/settings_common.tcl
source flow/settings_[env_or LEVEL chan].tcl
source flow/checks.tcl
source flow/clock.tcl
source flow/antenna.tcl

read_design_views {slow fast}
read_db $build_dir/7_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_adjustments $max_routing_layer
set_dont_use $dont_use_cells
read_spef -corner slow $build_dir/8_eco_slow.spef
read_spef -corner fast $build_dir/8_eco_fast.spef
write_stage_report $build_dir/8_eco_before.rpt

# REPAIR ON EXTRACTED PARASITICS

set block [ord::get_db_block]
remove_fillers
# A cell's master, place and the net on each of its pins; any change reroutes its nets.
proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] $pins]
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# Setup repair at global route can string buffers one behind another on a net that
# its estimates found long (top-r3: 48 in one chain, 5.9 ns on a Jones-stage path).
# Every buffer of such a chain is removed; repair below buffers again where needed.
proc rebuffer_chains {min_length} {
    set block [ord::get_db_block]
    set next {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]] || ![[$inst getMaster] isCore]} {
            continue
        }
        set net [[$inst getFirstOutput] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [[$iterm getInst] getName]
            }
        }
        if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
            dict set next [$inst getName] [lindex $loads 0]
        }
    }
    # Chains start at a member that no other member feeds.
    set fed [dict values $next]
    set members {}
    foreach start [dict keys $next] {
        if {$start in $fed} {
            continue
        }
        set chain [list $start]
        set name $start
        while {[dict exists $next $name]} {
            set name [dict get $next $name]
            lappend chain $name
        }
        if {[llength $chain] >= $min_length} {
            lappend members {*}$chain
        }
    }
    return $members
}
# The partition's routed database (chan-r3) was repaired without the chain removal and
# the design repair below, and passes sign-off as it is; both run at the top, whose
# global route left the chains and undercounted its long wires.
set eco_repair_design [expr {$design eq "ofdr_top"}]
set chained [expr {$eco_repair_design ? [rebuffer_chains 4] : {}}]
puts "ECO: [llength $chained] buffers in rebuffer chains removed"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
}

# The parasitics are sign-off's own kind, so small margins serve. Long wires that the
# global route's estimates undercounted break slew and capacitance limits: repaired
# with a margin first. Buffering in setup repair is left out, since it builds its trees
# from global routes that a routed database lacks (RSZ-0074 in top-r3).
set eco_setup_margin 0.05
set eco_hold_margin 0.05
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
if {$eco_repair_design} {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $eco_setup_margin -max_passes 50 -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -skip_buffering
} else {
    repair_timing -setup -setup_margin $eco_setup_margin -max_passes 50 -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal
}
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]

# Only new and resized cells move; the rest stay where they were routed.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![$inst isBlock] && [dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize $build_dir/8_eco_failed.odb
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# TOUCHED NETS

# Every net on a new, resized or moved cell is routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isBlock]} {
        continue
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build_dir/8_eco_congestion.rpt

# DETAILED ROUTE

set_thread_count [env_or NUM_THREADS 4]
detailed_route -output_drc $build_dir/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas_on_held_nets -ratio_margin 30
    detailed_route -output_drc $build_dir/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
    incr rounds
}
check_antennas -report_file $build_dir/8_eco_antenna.rpt

# FILL

filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

write_stage $build_dir/8_eco.odb
