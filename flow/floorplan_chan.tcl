source flow/settings_common.tcl
source flow/settings_chan.tcl
source flow/scan.tcl
source flow/antenna.tcl

read_kit_lefs
read_kit_libs slow
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# SCAN FLOPS

puts "scan flops: [replace_scan_flops scan_en]"

# MACROS BY QUERY

proc macros_of {master_pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc name_matches {insts pattern} {
    set found {}
    foreach inst $insts {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one instance matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc um {dbu} {
    return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

set captures [macros_of RM_IHPSG13_1P_256x64*]
set banks [macros_of RM_IHPSG13_2P_256x32*]
if {[llength $captures] != 1 || [llength $banks] != 2} {
    error "expected one capture buffer and two banks"
}
set capture [lindex $captures 0]
set bank0 [name_matches $banks *bank0*]
set bank1 [name_matches $banks *bank1*]
set capture_width [um [[$capture getMaster] getWidth]]
set capture_height [um [[$capture getMaster] getHeight]]
set bank_width [um [[$bank0 getMaster] getWidth]]
set bank_height [um [[$bank0 getMaster] getHeight]]

# OUTLINE

# Utilization is cell area over the core less macros and their halos. Halos sit on
# the sides that face logic: south and east of the capture buffer, north, south
# and east of bank 0, north and east of bank 1.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set macro_area [expr {$capture_width * $capture_height + 2 * $bank_width * $bank_height}]
set halo_area [expr {$halo * ($capture_width + $halo + $capture_height) \
                     + $halo * (2 * ($bank_width + $halo) + $bank_height) \
                     + $halo * ($bank_width + $halo + $bank_height)}]

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

lassign $die_size die_width die_height
set width [expr {$die_width - 2 * $core_margin_x}]
set height [expr {$die_height - 2 * $core_margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $width}] [expr {$core_margin_y + $height}]] \
    -site CoreSite
make_kit_tracks

# MACRO PLACEMENT

# The capture buffer sits at the north edge and bank 0 below it, both with their pins
# down; bank 1 is mirrored at the south edge with its pins up. Only the capture
# buffer's registers lie between it and bank 0: no vertical layer crosses bank 0, and
# the router does not take logic from a wider band round it through the east column.
set x0 $core_margin_x
set y0 $core_margin_y
set capture_y [expr {$y0 + floor(($height - $capture_height) / 0.005) * 0.005}]
set capture_band [expr {$capture_band_rows * $row_height}]
set bank0_y [expr {$y0 + floor(($capture_y - 2 * $halo - $capture_band - $bank_height - $y0) / $row_height) * $row_height}]

place_macro -macro_name [$capture getName] -location [list $x0 $capture_y] -orientation R0
place_macro -macro_name [$bank0 getName] -location [list $x0 $bank0_y] -orientation R0
place_macro -macro_name [$bank1 getName] -location [list $x0 $y0] -orientation MX
foreach macro [list $capture $bank0 $bank1] {
    $macro setPlacementStatus FIRM
}

proc add_halo {x1 y1 x2 y2} {
    set dbu [$::block getDbUnitsPerMicron]
    odb::dbBlockage_create $::block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

set capture_east [expr {$x0 + $capture_width}]
set bank_east [expr {$x0 + $bank_width}]
set bank1_north [expr {$y0 + $bank_height}]
add_halo $x0 [expr {$capture_y - $halo}] [expr {$capture_east + $halo}] $capture_y
add_halo $capture_east $capture_y [expr {$capture_east + $halo}] [expr {$y0 + $height}]
add_halo $x0 [expr {$bank0_y - $halo}] [expr {$bank_east + $halo}] $bank0_y
add_halo $x0 [expr {$bank0_y + $bank_height}] [expr {$bank_east + $halo}] [expr {$bank0_y + $bank_height + $halo}]
add_halo $bank_east $bank0_y [expr {$bank_east + $halo}] [expr {$bank0_y + $bank_height}]
add_halo $x0 $bank1_north [expr {$bank_east + $halo}] [expr {$bank1_north + $halo}]
add_halo $bank_east $y0 [expr {$bank_east + $halo}] $bank1_north

cut_rows

# CAPTURE REGISTERS

# Cells placed here stay fixed through global placement; the placement stage then
# releases them to legalization and repair.
proc fix_cell {inst x y} {
    set dbu [$::block getDbUnitsPerMicron]
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y_dbu && [$box xMin] <= $x_dbu && $x_dbu < [$box xMax]} {
            $inst setOrient [$row getOrient]
            $inst setLocation $x_dbu $y_dbu
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "no row at $x $y for [$inst getName]"
}

proc site_x {x} {
    return [expr {$::x0 + round(($x - $::x0) / $::site_width) * $::site_width}]
}

proc row_y {index} {
    return [expr {$::y0 + $index * $::row_height}]
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

proc is_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

# Each flop goes under the mean x of its pins, in the first of the rows where it does
# not overlap the flop before it.
proc fix_under_pins {flop_pins rows} {
    foreach row $rows {
        set row_end($row) 0.0
    }
    set items {}
    dict for {flop xs} $flop_pins {
        lappend items [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $flop]
    }
    foreach item [lsort -real -index 0 $items] {
        lassign $item pin_x flop
        set width [um [[$flop getMaster] getWidth]]
        set x [site_x [expr {$pin_x - $width / 2}]]
        set chosen {}
        foreach row $rows {
            if {$x >= $row_end($row)} {
                set chosen $row
                break
            }
        }
        if {$chosen eq ""} {
            set chosen [lindex [lsort -real -index 1 [lmap row $rows {list $row $row_end($row)}]] 0 0]
            set x $row_end($chosen)
        }
        fix_cell $flop $x [row_y $chosen]
        set row_end($chosen) [expr {$x + $width}]
    }
}

# Flops by the capture buffer pins that they take from or drive.
proc capture_flops {pin_pattern direction} {
    set flop_pins [dict create]
    foreach iterm [$::capture getITerms] {
        set net [$iterm getNet]
        if {![regexp $pin_pattern [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set pin_x [um [lindex [$iterm getAvgXY] 1]]
        if {$direction eq "load"} {
            set flops [input_loads $net]
        } else {
            set driver [$net getFirstOutput]
            set flops [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
        }
        foreach flop $flops {
            if {[is_flop $flop]} {
                dict lappend flop_pins $flop $pin_x
            }
        }
    }
    return $flop_pins
}

# The read register takes the two upper rows under the capture buffer's halo, the
# register of write data and mask the row below.
set top_row [expr {int(floor(($capture_y - $halo - $y0) / $row_height)) - 1}]
set read_flops [capture_flops {^A_DOUT\[} load]
set write_flops [capture_flops {^A_(DIN|BM)\[} driver]
if {[dict size $read_flops] == 0 || [dict size $write_flops] == 0} {
    error "no capture read or write register found"
}
fix_under_pins $read_flops [list $top_row [expr {$top_row - 1}]]
fix_under_pins $write_flops [list [expr {$top_row - 2}]]

# The read register's loads, which select the load data of both banks, and the drivers
# of the capture buffer's address and enables, which also come from the FFT, sit
# beside bank 0 in the east column. Their nets go round bank 0 instead of over it.
set beside_bank0 {}
dict for {flop xs} $read_flops {
    foreach load [input_loads [[$flop findITerm Q] getNet]] {
        if {![dict exists $read_flops $load] && $load ni $beside_bank0} {
            lappend beside_bank0 $load
        }
    }
}
foreach iterm [$capture getITerms] {
    set net [$iterm getNet]
    if {![regexp {^A_(ADDR|MEN|REN|WEN)} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] getName] ni [list $tie_low_cell $tie_high_cell] && $cell ni $beside_bank0} {
        lappend beside_bank0 $cell
    }
}
set column_x [site_x [expr {$x0 + $bank_width + $halo}]]
set row [expr {int(ceil(($bank0_y - $y0) / $row_height))}]
set x $column_x
foreach cell $beside_bank0 {
    set cell_width [um [[$cell getMaster] getWidth]]
    if {$x + $cell_width > $column_x + $beside_bank0_width} {
        incr row
        set x $column_x
    }
    fix_cell $cell $x [row_y $row]
    set x [expr {$x + $cell_width}]
}
puts "capture registers: read [dict size $read_flops], write [dict size $write_flops], cells beside bank 0 [llength $beside_bank0]"

# SRAM INPUT DIODES

# In the free sites beside the SRAM pins, after the capture registers; they stay fixed.
place_macro_input_diodes

# PINS

# All pins sit on the south edge, next to the inner corner (south-east in the R0 copy),
# which faces the top's arm in every copy. Pins on the east edge would face a 40 um
# channel, and their wires would crowd its mouth where it meets the arm. Going west
# from the corner: the control, position and sample inputs, then clock, reset and
# scan, status and the bin port.
proc ports_by_prefix {prefixes} {
    set names {}
    foreach prefix $prefixes {
        set group {}
        foreach port [get_ports -quiet $prefix] {
            lappend group [get_full_name $port]
        }
        if {[llength $group] == 0} {
            error "no ports match $prefix"
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

set pins [ports_by_prefix {ctl_* pos_valid pos_frac* pos_coef* smp_valid smp_data* clk rst_n test_mode scan_en \
    scan_in* scan_out* sts_* bin_rd bin_addr* bin_data*}]
set x [expr {$die_width - $pin_corner_offset}]
foreach name $pins {
    place_pin -pin_name $name -layer Metal2 -location [list [snap $x 0.48] 0] \
        -pin_size {0.2 0.8} -force_to_die_boundary
    set x [expr {$x - $south_pin_pitch}]
}

# FIGURES

set free_area [expr {$width * $height - $macro_area - $halo_area}]
set report [open $build_dir/2_floorplan.rpt w]
puts $report "die_um [format %.2f $die_width] [format %.2f $die_height]"
puts $report "core_um [format %.2f $width] [format %.2f $height]"
puts $report "cells [expr {[llength [$block getInsts]] - 3}]"
puts $report "cell_area_um2 [format %.0f $cell_area]"
puts $report "free_core_area_um2 [format %.0f $free_area]"
puts $report "utilization_pct [format %.1f [expr {100.0 * $cell_area / $free_area}]]"
puts $report "south_pins_west_um [format %.1f [expr {$x + $south_pin_pitch}]]"
close $report
puts [exec cat $build_dir/2_floorplan.rpt]

write_stage $build_dir/2_floorplan.odb
