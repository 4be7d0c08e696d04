# SCAN FLOP REPLACEMENT

# Each plain flop becomes the scan flop of the same drive, pin for pin, with its
# enable on scan_en; the scan data input stays open until the chains are stitched.
# OpenROAD's scan_replace picks the Q-only scan flop and crashes once the grid exists.
proc replace_scan_flops {scan_enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set old_master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_dfrbpq?_(\d)$} $old_master -> drive]} {
            continue
        }
        set master [$db findMaster sg13g2_sdfrbp_$drive]
        set name [$inst getName]
        set location [$inst getLocation]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $master $name]
        $scan_inst setLocation {*}$location
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $enable_net
        incr count
    }
    return $count
}

# CLOCK TRACING

# Follows a flop's clock pin back through buffers, inverters and clock gates to a port.
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [$bterm getName]
                }
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# CHAIN STITCHING

# Flops are ordered along bands of eight rows, alternating in x from band to band,
# and the sequence is cut into equal chains. A chain whose last flop is the first
# stage of a synchronizer (sync_2ff or reset_sync) takes the previous flop as its end.
# The chains are stitched after global placement, so the flops are not on rows yet:
# the band is a height in database units, and a band of one row would still cross
# the whole block once per row.
set scan_band_rows 8

proc order_by_placement {insts row_pitch} {
    set band_height [expr {$row_pitch * $::scan_band_rows * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band_height)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# A netlist with split buses names the bit scan_in\[0\] instead of scan_in[0].
proc find_port {port_name} {
    set block [ord::get_db_block]
    foreach name [list $port_name [string map {[ \\[ ] \\]} $port_name]] {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            return $bterm
        }
    }
    error "no port $port_name"
}

proc connect_port_net {port_name iterm} {
    $iterm connect [[find_port $port_name] getNet]
}

# The port's old driver (the RTL's tie to 0 or its buffer) is removed once it drives nothing.
proc drive_output_port {port_name net} {
    set bterm [find_port $port_name]
    set old_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            break
        }
        set driver [$old_net getFirstOutput]
        odb::dbNet_destroy $old_net
        set old_net NULL
        if {$driver ne "NULL"} {
            set cell [$driver getInst]
            set input [$cell findITerm A]
            set next_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $cell
            set old_net $next_net
        }
    }
}

# chains: list of {clock_port scan_in_ports scan_out_ports}
proc stitch_scan_chains {chains row_pitch report_file} {
    set block [ord::get_db_block]
    set flops_by_clock [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}} {
            continue
        }
        dict lappend flops_by_clock [clock_port_of $inst] $inst
    }

    set report [open $report_file w]
    foreach group $chains {
        lassign $group clock_port scan_inputs scan_outputs
        if {![dict exists $flops_by_clock $clock_port]} {
            error "no scan flops on clock $clock_port"
        }
        set flops [order_by_placement [dict get $flops_by_clock $clock_port] $row_pitch]
        dict unset flops_by_clock $clock_port
        set chain_count [llength $scan_inputs]
        set length [expr {([llength $flops] + $chain_count - 1) / $chain_count}]

        for {set chain 0} {$chain < $chain_count} {incr chain} {
            set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
            set last [lindex $members end]
            if {[string match *stage1_reg* [$last getName]]} {
                set members [linsert [lrange $members 0 end-1] end-1 $last]
            }
            connect_port_net [lindex $scan_inputs $chain] [[lindex $members 0] findITerm SCD]
            for {set index 1} {$index < [llength $members]} {incr index} {
                set previous [lindex $members [expr {$index - 1}]]
                [[lindex $members $index] findITerm SCD] connect [[$previous findITerm Q] getNet]
            }
            drive_output_port [lindex $scan_outputs $chain] [[[lindex $members end] findITerm Q] getNet]
            puts $report "chain [lindex $scan_inputs $chain] -> [lindex $scan_outputs $chain] clock $clock_port length [llength $members]"
            foreach inst $members {
                puts $report "  [$inst getName]"
            }
        }
    }
    close $report

    if {[dict size $flops_by_clock] > 0} {
        error "scan flops on clocks without a chain: [dict keys $flops_by_clock]"
    }
}
