source flow/settings_common.tcl
source flow/settings_top.tcl
source flow/scan.tcl
source flow/antenna.tcl

read_kit_lefs
read_partition_lef
read_kit_libs slow
read_partition_lib slow
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# SCAN FLOPS

puts "scan flops: [replace_scan_flops scan_en]"

proc um {dbu} {
    return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc insts_of {master_pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc one_inst_of {master_pattern} {
    set found [insts_of $master_pattern]
    if {[llength $found] != 1} {
        error "expected one instance of $master_pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# OUTLINE

set partitions [insts_of $partition]
if {[llength $partitions] != 4} {
    error "expected four partitions, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set window_table [one_inst_of RM_IHPSG13_1P_256x32*]
set result_buffer [one_inst_of RM_IHPSG13_1P_256x64*]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}

# Halos on the three sides of each SRAM that face logic; the fourth lies on a partition's edge.
set width [expr {2 * $partition_width + $channel_width}]
set sram_area 0.0
set halo_area 0.0
foreach sram [list $window_table $result_buffer] {
    set sram_width [um [[$sram getMaster] getWidth]]
    set sram_height [um [[$sram getMaster] getHeight]]
    set sram_area [expr {$sram_area + $sram_width * $sram_height}]
    set halo_area [expr {$halo_area + $halo * ($sram_width + 2 * $halo) + 2 * $halo * $sram_height}]
}
set area_arm [expr {($cell_area / $target_utilization + $sram_area + $halo_area) / $width}]

# Every horizontal wire of the top runs in the arm, on Metal3 and Metal5 only: the
# partitions block all layers up to TopMetal1, and TopMetal1 runs vertically. The
# horizontal route is estimated from the cell area, and the arm must be tall enough
# for the tracks left after the adjustments to carry it at the usage set. A global
# route of a 658 um arm with 739,000 um2 of cells used 167,000 gcell tracks of 7.2 um
# on the two layers (1.2 m); on 3.69 tracks per um that needs 190 um of arm at 80%,
# so the area at the target utilization set the frozen arm. Both estimates are reported.
set horizontal_wire [expr {$cell_area * $horizontal_wire_per_area}]
set tracks_per_um 0.0
foreach layer {Metal3 Metal5} {
    set pitch [[[[ord::get_db] getTech] findLayer $layer] getPitch]
    set tracks_per_um [expr {$tracks_per_um + (1.0 - $routing_adjustment($layer)) * [$block getDbUnitsPerMicron] / $pitch}]
}
set routing_arm [expr {$horizontal_wire / ($width * $tracks_per_um * $horizontal_usage)}]
set arm $arm_height
set height [expr {2 * $partition_height + $arm}]

set die_width [expr {$width + 2 * $core_margin_x}]
set die_height [expr {$height + 2 * $core_margin_y}]

# A partition of another size would move every edge and pin of the top.
lassign $die_size frozen_width frozen_height
if {abs($die_width - $frozen_width) > 0.005 || abs($die_height - $frozen_height) > 0.005} {
    error "die [format %.2f $die_width] x [format %.2f $die_height] um is not the frozen $frozen_width x $frozen_height um"
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $width}] [expr {$core_margin_y + $height}]] \
    -site CoreSite
make_kit_tracks

# PARTITIONS

# The four copies sit in the corners with their pin corners at the centre of the cross.
set x0 $core_margin_x
set y0 $core_margin_y
set east_x [expr {$x0 + $partition_width + $channel_width}]
set north_y [expr {$y0 + $partition_height + $arm}]
foreach {name row column orientation} $partition_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition} {
        error "no partition $name"
    }
    set x [expr {$column eq "west" ? $x0 : $east_x}]
    set y [expr {$row eq "south" ? $y0 : $north_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# TOP SRAMS

# Both SRAMs lie against the north edge of the arm with their pins down: the window
# table in the middle of the west arm next to the front end, the result buffer in
# the middle of the east arm next to the stream port. Each is moved away from the
# centre where it would lie under the pins of the partition above it.
set arm_top [expr {$y0 + $partition_height + $arm}]
proc add_halo {x1 y1 x2 y2} {
    set dbu [$::block getDbUnitsPerMicron]
    odb::dbBlockage_create $::block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

proc signal_pin_span {inst} {
    set west 1e12
    set east -1e12
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set west [expr {min($west, [um [$box xMin]])}]
        set east [expr {max($east, [um [$box xMax]])}]
    }
    return [list $west $east]
}

foreach {sram centre_x above} [list $window_table [expr {$x0 + $partition_width / 2}] u_chan0 \
                                   $result_buffer [expr {$east_x + $partition_width / 2}] u_chan1] {
    set sram_width [um [[$sram getMaster] getWidth]]
    set sram_height [um [[$sram getMaster] getHeight]]
    set x [snap [expr {$centre_x - $sram_width / 2}] $site_width]
    lassign [signal_pin_span [$block findInst $above]] pin_west pin_east
    if {$x - $halo < $pin_east && $pin_west < $x + $sram_width + $halo} {
        if {($pin_west + $pin_east) / 2 < $centre_x} {
            set x [snap [expr {$pin_east + $halo + $site_width}] $site_width]
        } else {
            set x [snap [expr {$pin_west - $halo - $sram_width - $site_width}] $site_width]
        }
    }
    set y [expr {floor(($arm_top - $sram_height) / 0.005) * 0.005}]
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation R0
    $sram setPlacementStatus FIRM
    add_halo [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $sram_width + $halo}] $y
    add_halo [expr {$x - $halo}] $y $x $arm_top
    add_halo [expr {$x + $sram_width}] $y [expr {$x + $sram_width + $halo}] $arm_top
}

cut_rows

# cut_rows left one row under the north partitions' south edge (top-r3: ROW_426_3,
# 762.72 to 1138.56 um, one row height inside u_chan0), whose supply rails then
# shorted the partition's Metal1, and the row below it abutting the edge (top-r5):
# a cell's rails reach 0.22 um past its row, into the partition. Every row is checked
# against every macro here, the macro taken 0.5 um larger above and below, and the
# part of a row that the macro covers is taken out.
proc trim_rows_under_macros {} {
    set block $::block
    set rail_reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
    set trimmed 0
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]
                    || [$rbox yMax] <= [$box yMin] - $rail_reach || [$rbox yMin] >= [$box yMax] + $rail_reach} {
                continue
            }
            set site [$row getSite]
            set site_width [$site getWidth]
            set name [$row getName]
            set orient [$row getOrient]
            set pieces {}
            if {[$box xMin] - [$rbox xMin] >= $site_width} {
                lappend pieces [list [$rbox xMin] [expr {([$box xMin] - [$rbox xMin]) / $site_width}]]
            }
            if {[$rbox xMax] - [$box xMax] >= $site_width} {
                set first [expr {[$rbox xMin] + (([$box xMax] - [$rbox xMin] + $site_width - 1) / $site_width) * $site_width}]
                lappend pieces [list $first [expr {([$rbox xMax] - $first) / $site_width}]]
            }
            set y [$rbox yMin]
            odb::dbRow_destroy $row
            set index 0
            foreach piece $pieces {
                lassign $piece x sites
                if {$sites > 0} {
                    odb::dbRow_create $block ${name}_trim[incr index] $site $x $y $orient HORIZONTAL \
                        $sites $site_width
                }
            }
            puts "row $name trimmed under [$inst getName]: [llength $pieces] pieces kept"
            incr trimmed
        }
    }
    puts "rows trimmed under macros: $trimmed"
}
trim_rows_under_macros

# PARTITION RESET SYNCHRONIZERS

# Each partition's reset passes a two-flop stage of its own next to the root at the
# centre of the cross, on its partition's side, so that its long wire to the
# partition's reset pin starts from a flop of its own. Each pair is fixed here: west
# partitions' pairs just west of the south-north channel, east ones just east of it,
# north ones two rows above the centre, south ones two rows below.
proc fix_in_row {inst x y} {
    set block $::block
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set width [[$inst getMaster] getWidth]
        if {[$box xMin] > $x || [$box xMax] < $x + $width} {
            continue
        }
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    if {$best eq ""} {
        error "no row for [$inst getName] at [um $x] [um $y]"
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}] [$box yMin]
    $inst setPlacementStatus FIRM
}

proc place_reset_pairs {} {
    set block $::block
    set dbu [$block getDbUnitsPerMicron]
    set centre_x [expr {round(($::x0 + $::partition_width + $::channel_width / 2.0) * $dbu)}]
    set centre_y [expr {round(($::y0 + $::partition_height + $::arm / 2.0) * $dbu)}]
    set pairs 0
    foreach inst [$block getInsts] {
        if {![regexp {^g_chan_reset\\\[([0-3])\\\]\.u_reset\.stage([12])_reg} [$inst getName] -> index stage]} {
            continue
        }
        set flop($index,$stage) $inst
    }
    for {set index 0} {$index < 4} {incr index} {
        if {![info exists flop($index,1)] || ![info exists flop($index,2)]} {
            error "partition reset synchronizer $index not found: synthesis merged it"
        }
        set partition [$block findInst u_chan$index]
        set pin_x [lindex [[$partition findITerm rst_n] getAvgXY] 1]
        set pin_y [lindex [[$partition findITerm rst_n] getAvgXY] 2]
        set east [expr {$pin_x > $centre_x}]
        set north [expr {$pin_y > $centre_y}]
        set width [[$flop($index,1) getMaster] getWidth]
        set gap [expr {round(($::channel_width / 2.0 + 10.0) * $dbu)}]
        set y [expr {$centre_y + ($north ? 2 : -3) * round($::row_height * $dbu)}]
        if {$east} {
            set x1 [expr {$centre_x + $gap}]
            set x2 [expr {$x1 + $width + round(2 * $::site_width * $dbu)}]
        } else {
            set x1 [expr {$centre_x - $gap - $width}]
            set x2 [expr {$x1 - $width - round(2 * $::site_width * $dbu)}]
        }
        fix_in_row $flop($index,1) $x1 $y
        fix_in_row $flop($index,2) $x2 $y
        incr pairs
    }
    puts "partition reset synchronizers fixed beside the root: $pairs"
}
place_reset_pairs

# SRAM INPUT DIODES

# In the free sites beside the SRAM pins; they stay fixed.
place_macro_input_diodes

# CHANNELS

# The channels between the partitions carry wires, the clock trunk and a few
# repeaters; a partial blockage keeps the placer from filling them with arm logic.
foreach y [list $y0 [expr {$y0 + $partition_height + $arm}]] {
    create_blockage -region [list [expr {$x0 + $partition_width}] $y \
        [expr {$x0 + $partition_width + $channel_width}] [expr {$y + $partition_height}]] -max_density $channel_density
}

# PINS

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

# West and east pins spread over the arm, from north to south in data-flow order.
proc place_edge_pins {names x arm_bottom arm_top pitch} {
    set count [llength $names]
    set pitch [expr {min($pitch, floor(($arm_top - $arm_bottom) / ($count + 1) / 0.42) * 0.42)}]
    set y [expr {($arm_top + $arm_bottom + ($count - 1) * $pitch) / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer Metal3 -location [list $x [snap $y 0.42]] \
            -pin_size {0.8 0.2} -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
}

set arm_bottom [expr {$y0 + $partition_height}]
place_edge_pins [ports_by_prefix {adc_valid adc_sweep adc_state adc_data0* adc_data1* kclk_phase*}] \
    0 $arm_bottom $arm_top $edge_pin_pitch
place_edge_pins [ports_by_prefix {res_* reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}] \
    $die_width $arm_bottom $arm_top $edge_pin_pitch

# The clock enters at the middle of the south channel; reset, test and scan pins
# spread to both sides on Metal2 and Metal4 alternately to fit the 40 um channel.
set centre_x [expr {$x0 + $partition_width + $channel_width / 2}]
place_pin -pin_name clk -layer Metal2 -location [list [snap $centre_x 0.48] 0] -pin_size {0.2 0.8} -force_to_die_boundary
set index 0
foreach name [ports_by_prefix {rst_n test_mode scan_en scan_in* scan_out*}] {
    set side [expr {$index % 4 < 2 ? -1 : 1}]
    set step [expr {$index / 4 + 1}]
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    set x [snap [expr {$centre_x + $side * $step * $south_pin_pitch}] 0.48]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.2 0.8} -force_to_die_boundary
    incr index
}

# FIGURES

set free_area [expr {$width * $arm - $sram_area - $halo_area}]
set report [open $build_dir/2_floorplan.rpt w]
puts $report "die_um [format %.2f $die_width] [format %.2f $die_height]"
puts $report "arm_height_um [format %.2f $arm] (by area [format %.1f $area_arm], by routing [format %.1f $routing_arm])"
puts $report "horizontal_route_m [format %.2f [expr {$horizontal_wire / 1.0e6}]] on [format %.2f $tracks_per_um] tracks per um"
puts $report "cells [llength [insts_of sg13g2_*]]"
puts $report "cell_area_um2 [format %.0f $cell_area]"
puts $report "free_area_um2 [format %.0f $free_area]"
puts $report "utilization_pct [format %.1f [expr {100.0 * $cell_area / $free_area}]]"
close $report
puts [exec cat $build_dir/2_floorplan.rpt]

write_stage $build_dir/2_floorplan.odb
