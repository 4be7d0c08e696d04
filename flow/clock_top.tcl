# TOP CLOCK PLAN

# The partition feed gates sit next to the root and take the clock ahead of the top's
# own tree. The top tree is then balanced against the partitions' flops, which the
# partitions' own trees reach some time after their clock pins, and the shared trunk is
# padded until the mean insertion delay meets the neighbours' latency.

set feed_gates {u_feed_gate0.u_cell u_feed_gate1.u_cell u_feed_gate2.u_cell u_feed_gate3.u_cell}
set feed_buffer sg13g2_buf_16
set feed_buffer_spacing 400.0    ;# um of wire between feed buffers
set delay_cell sg13g2_dlygate4sd3_1
set fine_delay_cell sg13g2_buf_4
set target_insertion_ns 4.8
set balance_tolerance_ns 0.05

proc db_block {} {
    return [ord::get_db_block]
}

proc dbu {um} {
    return [expr {round($um * [[db_block] getDbUnitsPerMicron])}]
}

proc find_inst {name} {
    set inst [[db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            return $iterm
        }
    }
    error "no CLK pin on [$inst getName]"
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "no output on [$inst getName]"
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "no input on [$inst getName]"
}

set new_cell_index 0

# A new cell of the given master between a net and the given loads; returns the cell.
proc insert_cell_before {master_name net loads x y prefix} {
    global new_cell_index
    incr new_cell_index
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [db_block] $master ${prefix}_$new_cell_index]
    set new_net [odb::dbNet_create [db_block] ${prefix}_net_$new_cell_index]
    $new_net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $new_net
    }
    [input_iterm $inst] connect $net
    [output_iterm $inst] connect $new_net
    $inst setLocation [expr {$x - $x % 480}] [expr {$y - $y % 3780}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc inputs_on {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc die_center {} {
    set die [[db_block] getDieArea]
    return [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}

# BEFORE THE TREE

proc before_clock_tree {} {
    global feed_gates feed_clock_pins
    lassign [die_center] x y
    set feed_clock_pins {}
    set index 0
    foreach name $feed_gates {
        set inst [find_inst $name]
        $inst setLocation [expr {$x + ($index % 2) * [dbu 10.0] - $x % 480}] \
            [expr {$y + ($index / 2) * [dbu 3.78] - $y % 3780}]
        $inst setPlacementStatus PLACED
        set iterm [clock_iterm $inst]
        lappend feed_clock_pins $iterm
        $iterm disconnect
        incr index
    }
    pull_cells_off_macros
    detailed_placement {*}$::detail_place_args
    puts "feed gates at the centre, clock pins detached: [llength $feed_clock_pins]"
}

# AFTER THE TREE

proc root_buffer {} {
    set inst [[db_block] findInst clkbuf_0_clk]
    if {$inst eq "NULL"} {
        error "no root buffer clkbuf_0_clk"
    }
    return $inst
}

proc partition_latency_ns {} {
    set channel [open $::partition_dir/final_clock.rpt]
    set text [read $channel]
    close $channel
    if {![regexp {mean_latency_ns\s+(\S+)} $text -> latency]} {
        error "no mean_latency_ns in $::partition_dir/final_clock.rpt"
    }
    return $latency
}

# Arrival of the rising clock edge at a pin at the slow corner, midway between early and late.
proc pin_arrival_ns {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk slow]} {
        error "no clk arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [dict get $times clk slow]]
}

# Mean arrival at the top's own registers of clk, and at the partitions' registers
# through their clock pins.
proc clock_arrivals {} {
    estimate_parasitics -placement
    set latencies [::clock_arrival::latencies [list ofdr_chan]]
    set values {}
    dict for {pin corners} [dict get $latencies clk] {
        if {[string match RM_IHPSG13_* [[[$pin instance] cell] name]]} {
            continue
        }
        lappend values [sta::time_sta_ui [dict get $corners slow]]
    }
    set top [mean $values]
    set partitions {}
    foreach index {0 1 2 3} {
        lappend partitions [expr {[pin_arrival_ns [get_pins u_chan$index/clk]] + [partition_latency_ns]}]
    }
    return [list $top $partitions]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc after_clock_tree {} {
    global feed_gates feed_clock_pins feed_buffer feed_buffer_spacing
    global delay_cell fine_delay_cell target_insertion_ns balance_tolerance_ns
    set_propagated_clock [all_clocks]
    set root [root_buffer]
    set root_input [input_iterm $root]
    set root_net [$root_input getNet]
    lassign [$root getLocation] root_x root_y

    # Feed gates join the trunk at the root buffer's input.
    foreach iterm $feed_clock_pins {
        $iterm connect $root_net
    }

    # Feed wires to the partitions' clock pins, buffered every few hundred um.
    foreach name $feed_gates index {0 1 2 3} {
        set gate [find_inst $name]
        set feed_net [[output_iterm $gate] getNet]
        set pin_iterm ""
        foreach iterm [$feed_net getITerms] {
            if {[[$iterm getInst] getName] eq "u_chan$index"} {
                set pin_iterm $iterm
            }
        }
        if {$pin_iterm eq ""} {
            error "feed net of $name does not reach u_chan$index"
        }
        lassign [$gate getLocation] gate_x gate_y
        set box [$pin_iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($pin_x - $gate_x) + abs($pin_y - $gate_y)}]
        # The gate's own drive is weak, so one buffer sits at the gate and one at the pin,
        # with more between them on a long wire.
        set buffers [expr {1 + max(1, int(ceil($distance / double([dbu $feed_buffer_spacing]))))}]
        set loads [list $pin_iterm]
        for {set step 0} {$step < $buffers} {incr step} {
            set fraction [expr {1.0 - double($step) / ($buffers - 1)}]
            set x [expr {round($gate_x + ($pin_x - $gate_x) * $fraction)}]
            set y [expr {round($gate_y + ($pin_y - $gate_y) * $fraction)}]
            # Keep the buffer just outside the partition, in the arm's rows.
            set y [expr {$pin_y > $gate_y ? min($y, [$box yMin] - [dbu 8.0]) : max($y, [$box yMax] + [dbu 4.0])}]
            set buffer [insert_cell_before $feed_buffer $feed_net $loads $x $y feed_buffer]
            set loads [list [input_iterm $buffer]]
        }
        puts "u_chan$index feed: [format %.0f [expr {$distance / 1000.0}]] um, $buffers buffers"
    }
    pull_cells_off_macros
    detailed_placement {*}$::detail_place_args

    # Balance: delay the top tree or the feed branch, whichever is early. Each new cell
    # goes right after the branch, so the delay cells chain towards it.
    set branch_net $root_net
    set top_entry [input_iterm $root]
    set feed_entries $feed_clock_pins
    lassign [clock_arrivals] top partitions
    set partition [mean $partitions]
    puts "arrivals before balancing: top [format %.3f $top] ns, partitions [lmap value $partitions {format %.3f $value}] ns"
    set added 0
    while {abs($partition - $top) > $balance_tolerance_ns && $added < 40} {
        set gap [expr {abs($partition - $top)}]
        set master [expr {$gap > 0.8 ? $delay_cell : $fine_delay_cell}]
        if {$partition > $top} {
            set cell [insert_cell_before $master $branch_net [list $top_entry] $root_x [expr {$root_y + [dbu 3.78]}] top_delay]
            set top_entry [input_iterm $cell]
        } else {
            set cell [insert_cell_before $master $branch_net $feed_entries $root_x [expr {$root_y + [dbu 7.56]}] feed_delay]
            set feed_entries [list [input_iterm $cell]]
        }
        incr added
        pull_cells_off_macros
        detailed_placement {*}$::detail_place_args
        lassign [clock_arrivals] top partitions
        set partition [mean $partitions]
        puts "balance step $added ($master): top [format %.3f $top] ns, partitions [format %.3f $partition] ns"
    }
    if {abs($partition - $top) > 2 * $balance_tolerance_ns} {
        error "clock balance not reached: top $top ns, partitions $partition ns"
    }

    # Trunk padding ahead of the branch, until the mean insertion delay meets the target.
    # A strong buffer drives the branch, so each delay cell drives only its input and
    # adds the same delay.
    set driver [insert_cell_before $::clock_root_buffer $branch_net [inputs_on $branch_net] \
        $root_x [expr {$root_y - [dbu 3.78]}] trunk_driver]
    set driver_input [input_iterm $driver]
    pull_cells_off_macros
    detailed_placement {*}$::detail_place_args
    lassign [clock_arrivals] top partitions
    set mean [expr {($top + [mean $partitions]) / 2}]
    set added 0
    while {$target_insertion_ns - $mean > $balance_tolerance_ns && $added < 40} {
        set gap [expr {$target_insertion_ns - $mean}]
        set master [expr {$gap > 0.8 ? $delay_cell : $fine_delay_cell}]
        insert_cell_before $master [$driver_input getNet] [list $driver_input] \
            $root_x [expr {$root_y - [dbu 7.56]}] trunk_delay
        incr added
        pull_cells_off_macros
        detailed_placement {*}$::detail_place_args
        lassign [clock_arrivals] top partitions
        set mean [expr {($top + [mean $partitions]) / 2}]
        puts "trunk step $added ($master): mean [format %.3f $mean] ns"
    }
    puts "clock plan: top [format %.3f $top] ns, partitions [lmap value $partitions {format %.3f $value}] ns"
}
