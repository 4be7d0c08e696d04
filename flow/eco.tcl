source flow/settings_common.tcl
source flow/settings_[env_or LEVEL chan].tcl
source flow/checks.tcl
source flow/clock.tcl
source flow/antenna.tcl

# The first round starts from the routed database; a second, hold only, from the first
# round's result, extracted again.
set eco_in [env_or ECO_IN 7_route]
set eco_out [env_or ECO_OUT 8_eco]
set hold_only [expr {[env_or ECO_HOLD_ONLY 0] == 1}]

read_design_views {slow fast}
read_db $build_dir/$eco_in.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_adjustments $max_routing_layer
set_dont_use $dont_use_cells
read_spef -corner slow $build_dir/${eco_out}_slow.spef
read_spef -corner fast $build_dir/${eco_out}_fast.spef
write_stage_report $build_dir/${eco_out}_before.rpt

# REPAIR ON EXTRACTED PARASITICS

set block [ord::get_db_block]
# A cell's master, place and the net on each of its pins; any change reroutes its nets.
proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] $pins]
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
# TARGETED ELECTRICAL REPAIR
# repair_design on a routed database sees stale parasitics on every net it changes, and
# in top-r3 it left a weak wire buffer on a long net and SRAM outputs over their limit.
# These steps act only where the extracted parasitics show a need, and place each new
# cell beside the pin that it relieves.

# Driver pins whose load, on the slow corner's extracted parasitics, exceeds the
# fraction 'share' of their Liberty limit. Limits of 0.3 pF and over are met through
# a design-wide limit of share times 0.3 pF; smaller ones (the SRAM outputs') by a
# second pass at share times 64 fF, the SRAMs' limit. OpenSTA checks the tighter of
# the design's and the cell's limit, so a large design limit restores the cells'.
proc capacitance_violators {limit_pf} {
    set_max_capacitance $limit_pf [current_design]
    with_output_to_variable report {report_check_types -max_capacitance -violators -corner slow}
    set_max_capacitance 100 [current_design]
    return [violating_pins $report]
}

# Output pins whose transition on the slow corner exceeds slew_ns.
proc slew_violators {slew_ns} {
    set_max_transition $slew_ns [current_design]
    with_output_to_variable report {report_check_types -max_slew -violators -corner slow}
    set_max_transition 100 [current_design]
    set outputs {}
    foreach name [violating_pins $report] {
        set pin [find_pin $name]
        if {[llength $pin] == 1 && [get_property $pin direction] eq "output"} {
            lappend outputs $name
        }
    }
    return $outputs
}

proc violating_pins {report} {
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Reports print names without escapes: a bracket is either part of an instance's name
# (a register's) or a bus subscript (an SRAM's pin), so both readings are tried.
proc find_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    return $pin
}

# Each such driver, and each whose output slews slower than slew_ns (a weak gate on a
# long net, 1.6 ns of delay on top-r4's worst path), is relieved beside its pin.
proc fix_loads {share slew_ns} {
    set block [ord::get_db_block]
    set wide [capacitance_violators [expr {$share * 0.30}]]
    set sram [lsearch -all -inline -glob [capacitance_violators [expr {$share * 0.064}]] *u_macro/*]
    set slow [slew_violators $slew_ns]
    puts "ECO: loads: [llength $wide] over [expr {$share * 0.30}] pF, [llength $sram] SRAM outputs over\
        [expr {$share * 64}] fF, [llength $slow] outputs slower than $slew_ns ns"
    set resized 0
    set inserted 0
    foreach pin_name [lsort -unique [concat $wide $sram $slow]] {
        set pin [find_pin $pin_name]
        if {[llength $pin] != 1} {
            continue    ;# a port: its buffer is the port buffer
        }
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        set master [[$inst getMaster] getName]
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK" || [regexp {^sg13g2_buf_(4|8|16)$} $master]
                || [string match clkbuf* $inst_name]} {
            continue    ;# limits of 1.2 pF and over, or a clock net (see fix_clock_leaves)
        }
        if {[regexp {^sg13g2_buf_[12]$} $master]} {
            replace_cell [get_cells -of_objects $pin] sg13g2_buf_4
            incr resized
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_4 \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_cap_[incr inserted] -net_name eco_cap_net_$inserted
    }
    puts "ECO: loads: $resized buffers resized, $inserted buffers inserted"
}

# SRAM input pins whose slew on the slow corner's extracted parasitics exceeds the
# fraction 'share' of their 0.5952 ns limit each get a buffer of their own beside the
# pin (the release attempt of 6666281 left one result-buffer mask pin at 0.653 ns).
proc macro_slew_violators {share} {
    set_max_transition [expr {$share * 0.5952}] [current_design]
    with_output_to_variable report {report_check_types -max_slew -violators -corner slow}
    set_max_transition 100 [current_design]
    set pins {}
    foreach name [lsearch -all -inline -glob [violating_pins $report] *u_macro/*] {
        set pin [find_pin $name]
        if {[llength $pin] == 1 && [get_property $pin direction] eq "input"} {
            lappend pins $pin
        }
    }
    return $pins
}

proc fix_macro_pin_slew {share} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach pin [macro_slew_violators $share] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell sg13g2_buf_4 \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_slew_[incr count] -net_name eco_slew_net_$count
    }
    puts "ECO: SRAM pins slower than [format %.3f [expr {$share * 0.5952}]] ns: $count buffered"
    return $count
}

# Clock sinks farther than max_um from their leaf driver get a buffer of their own at
# their centre: in top-r3 a leaf net of 0.23 pF reached three registers 500 to 800 um
# away, whose clock slew broke the limit at the typical corner.
proc fix_clock_leaves {max_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$max_um * $dbu}]
    set count 0
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict lappend sinks [$net getName] $iterm
        }
    }
    dict for {net_name iterms} $sinks {
        set net [$block findNet $net_name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        set far {}
        set sx 0
        set sy 0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $dx) + abs($y - $dy) > $limit} {
                lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                incr sx $x
                incr sy $y
            }
        }
        if {[llength $far] == 0} {
            continue
        }
        set n [llength $far]
        insert_buffer -net [get_nets $net_name] -load_pins $far -buffer_cell sg13g2_buf_8 \
            -location [list [expr {double($sx) / $n / $dbu}] [expr {double($sy) / $n / $dbu}]] \
            -buffer_name eco_clock_[incr count] -net_name eco_clock_net_$count
        puts "ECO: clock leaf $net_name: $n sinks beyond $max_um um on eco_clock_$count"
    }
}

# TRUNK PADDING ON ROUTED PARASITICS
# The clock stage pads the trunk on placement parasitics, which overstated the routed
# insertion delay by about 0.25 ns in top-r6 (mean 4.60 ns against the plan's 4.8 ns).
# Here a chain of one or two cells goes ahead of the trunk driver, chosen among all such
# chains as the one that brings the mean over both levels' sinks nearest the target
# while the latest sink stays within max_ns. Release run r2 added cells one at a time
# in order of size and stopped at one sg13g2_buf_4 (mean 4.696 ns at sign-off), where a
# slower chain fitted. A partition's sinks count at its clock pin's arrival plus the
# latencies that its final clock report gives.
proc partition_clock_figures {} {
    set channel [open $::partition_dir/final_clock.rpt]
    set text [read $channel]
    close $channel
    foreach key {mean_latency_ns sinks max_latency_ns} {
        if {![regexp "$key\\s+(\\S+)" $text -> value]} {
            error "no $key in $::partition_dir/final_clock.rpt"
        }
        dict set figures $key $value
    }
    return $figures
}

proc clock_spread {} {
    set partition [partition_clock_figures]
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [list $::partition]] clk] {
        lappend times [sta::time_sta_ui [dict get $corners slow]]
    }
    set sum [tcl::mathop::+ {*}$times]
    set count [llength $times]
    set latest [tcl::mathfunc::max {*}$times]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isBlock] || [[$inst getMaster] getName] ne $::partition} {
            continue
        }
        set pin [get_pins [$inst getName]/clk]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        set at_pin [sta::time_sta_ui [dict get $arrival clk slow]]
        set sum [expr {$sum + [dict get $partition sinks] * ($at_pin + [dict get $partition mean_latency_ns])}]
        incr count [dict get $partition sinks]
        set latest [expr {max($latest, $at_pin + [dict get $partition max_latency_ns])}]
    }
    return [list [expr {$sum / $count}] $latest]
}

proc pad_trunk {target_ns max_ns} {
    set block [ord::get_db_block]
    set drivers {}
    foreach inst [$block getInsts] {
        if {[string match trunk_driver_* [$inst getName]]} {
            lappend drivers $inst
        }
    }
    if {[llength $drivers] != 1} {
        error "expected one trunk driver, found [llength $drivers]"
    }
    set driver_input [[lindex $drivers 0] findITerm A]
    lassign [[lindex $drivers 0] getLocation] x y
    lassign [clock_spread] mean latest
    puts "ECO: trunk: mean [format %.3f $mean] ns, latest [format %.3f $latest] ns before padding"
    # A cell's delay here depends on its size and on the next one's input, from 0.08 ns
    # (sg13g2_buf_8) to 0.2 ns (sg13g2_buf_1) ahead of the trunk driver in top-r8, so
    # every chain of one or two cells is timed and the one that brings the mean nearest
    # the target, with the latest sink within max_ns, is kept.
    set masters {sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set chains {}
    foreach first $masters {
        lappend chains [list $first]
        foreach second $masters {
            lappend chains [list $first $second]
        }
    }
    set best {}
    set best_mean $mean
    set best_latest $latest
    foreach chain $chains {
        set cells [insert_trunk_chain $block $driver_input $chain $x $y]
        lassign [clock_spread] new_mean new_latest
        remove_trunk_chain $block $driver_input $cells
        if {$new_latest <= $max_ns && $new_mean <= $target_ns + 0.05 && $new_mean > $best_mean} {
            set best $chain
            set best_mean $new_mean
            set best_latest $new_latest
        }
    }
    if {[llength $best] > 0} {
        insert_trunk_chain $block $driver_input $best $x $y
        lassign [clock_spread] mean latest
    }
    puts "ECO: trunk: [llength $best] cells ([join $best {, }]), mean [format %.3f $mean] ns, latest\
        [format %.3f $latest] ns (target $target_ns ns, latest at most $max_ns ns)"
}

# Cells ahead of the trunk driver's input, the first one nearest the clock port's side.
proc insert_trunk_chain {block driver_input chain x y} {
    set cells {}
    set index 0
    foreach master_name [lreverse $chain] {
        set net [$driver_input getNet]
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] eco_trunk_$index]
        set cell_net [odb::dbNet_create $block eco_trunk_net_$index]
        $cell_net setSigType CLOCK
        $driver_input disconnect
        $driver_input connect $cell_net
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $cell_net
        $cell setLocation $x [expr {$y - ($index + 1) * 3780}]
        $cell setPlacementStatus PLACED
        set driver_input [$cell findITerm A]
        lappend cells $cell
        incr index
    }
    return $cells
}

proc remove_trunk_chain {block driver_input cells} {
    set first [lindex $cells end]
    set net [[$first findITerm A] getNet]
    foreach cell $cells {
        set cell_net [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $cell_net
    }
    $driver_input connect $net
}

# The second round has nothing to do where the first round's hold repair held once its
# nets were routed and extracted, and no net that the first round routed again broke a
# load limit. In release attempt r3 two output registers' nets, rerouted after their
# loads were resized, grew from 0.177 to 0.292 pF and from 0.179 to 0.275 pF (the first
# round's extraction against sign-off's), and sign-off's capacitance check failed them
# at the top (335 and 316 fF at the pin, limit 300); this round saw them and kept the
# database. The round now relieves loads too, at 0.9 of the limits.
proc load_violators {share slew_ns} {
    return [lsort -unique [concat [capacitance_violators [expr {$share * 0.30}]] \
        [lsearch -all -inline -glob [capacitance_violators [expr {$share * 0.064}]] *u_macro/*] \
        [slew_violators $slew_ns]]]
}
if {$hold_only && [sta::worst_slack -min] >= 0.0 && [sta::worst_slack -max] >= 0.0
        && [llength [macro_slew_violators 1.0]] == 0 && [llength [load_violators 0.9 1.2]] == 0} {
    puts "ECO: hold only: worst hold slack [format %.3f [sta::worst_slack -min]] ns, database unchanged"
    write_stage $build_dir/$eco_out.odb
    exit
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# Both levels get the same repair. The partition's had kept buffering in setup repair,
# until a trial with the platform's Liberty stopped on it with RSZ-0074.
set chained [expr {$hold_only ? {} : [rebuffer_chains 4]}]
puts "ECO: [llength $chained] buffers in rebuffer chains removed"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
}

# The parasitics are sign-off's own kind, so small margins serve. Long wires that the
# global route's estimates undercounted break slew and capacitance limits: repaired
# with a margin first. Buffering in setup repair is left out, since it builds its trees
# from global routes that a routed database lacks (RSZ-0074 in top-r3).
# The partition's repair in a trial with the platform's Liberty met +0.083 ns and lost
# 0.088 ns once its three resized cells were rerouted, so it works to a larger margin.
set eco_setup_margin [expr {$design eq "ofdr_top" ? 0.05 : 0.15}]
set eco_hold_margin 0.05
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
if {!$hold_only} {
    fix_loads 0.8 1.2
    fix_clock_leaves 300.0
    # After the leaf buffers, so that the latest sink that the padding counts has them.
    if {$design eq "ofdr_top"} {
        pad_trunk 4.8 5.04
    }
    fix_macro_pin_slew 0.9
    repair_timing -setup -setup_margin $eco_setup_margin -max_passes 50 -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -skip_buffering
}
# The load buffers add delay and their routes move others: in release attempt r4 the
# second round's seven load buffers and 60 rerouted nets left one register-port path
# at -0.010 ns at sign-off (core_addr[7] to u_regs.win_addr[2], through five
# sg13g2_buf_1 fanout buffers), with no setup repair after them. Setup is repaired as
# in the first round, by sizing.
if {$hold_only} {
    fix_macro_pin_slew 0.9
    fix_loads 0.9 1.2
    repair_timing -setup -setup_margin $eco_setup_margin -max_passes 50 -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -skip_buffering
}
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]

# Only new and resized cells move; the rest stay where they were routed, and the
# floorplan's fixed cells (SRAM input diodes, partition reset synchronizers) stay fixed.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![$inst isBlock] && [dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
legalize $build_dir/${eco_out}_failed.odb
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus [expr {$status eq "FIRM" ? "FIRM" : "PLACED"}]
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
global_route -end_incremental -congestion_report_file $build_dir/${eco_out}_congestion.rpt

# DETAILED ROUTE

set_thread_count [env_or NUM_THREADS 4]
detailed_route -output_drc $build_dir/${eco_out}_drc.rpt -droute_end_iter 64 -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas_on_held_nets -ratio_margin 30
    detailed_route -output_drc $build_dir/${eco_out}_drc.rpt -droute_end_iter 64 -verbose 1
    incr rounds
}
check_antennas -report_file $build_dir/${eco_out}_antenna.rpt

# FILL

filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

write_stage $build_dir/$eco_out.odb
