set failures 0

proc load_block {path} {
    if {![file exists $path]} {
        error "no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    if {$block eq "NULL"} {
        error "no block in $path"
    }
    return $block
}

proc box_um {block rect} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    return [list [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] \
                 [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]]
}

# Area of the union of boxes {x1 y1 x2 y2} inside the clip box.
proc union_area {boxes clip} {
    lassign $clip cx1 cy1 cx2 cy2
    set clipped {}
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set x1 [expr {max($x1, $cx1)}]
        set y1 [expr {max($y1, $cy1)}]
        set x2 [expr {min($x2, $cx2)}]
        set y2 [expr {min($y2, $cy2)}]
        if {$x1 < $x2 && $y1 < $y2} {
            lappend clipped [list $x1 $y1 $x2 $y2]
            lappend xs $x1 $x2
            lappend ys $y1 $y2
        }
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set xa [lindex $xs [expr {$i - 1}]]
        set xb [lindex $xs $i]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set ya [lindex $ys [expr {$j - 1}]]
            set yb [lindex $ys $j]
            foreach box $clipped {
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

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

if {[catch {
    # PARTITION AT ITS START

    set block [load_block $::env(UTILIZATION_PARTITION_DB)]
    set core [box_um $block [$block getCoreArea]]
    lassign $core x1 y1 x2 y2
    set cell_area 0.0
    set keepouts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend keepouts [box_um $block [$inst getBBox]]
            set halo [$inst getHalo]
            if {$halo ne "NULL"} {
                lassign [box_um $block [$inst getBBox]] mx1 my1 mx2 my2
                lassign [box_um $block $halo] hl hb hr ht
                lappend keepouts [list [expr {$mx1 - $hl}] [expr {$my1 - $hb}] [expr {$mx2 + $hr}] [expr {$my2 + $ht}]]
            }
        } elseif {[$master isCore]} {
            set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
        }
    }
    # Only full blockages are halos; partial ones leave room for cells.
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100} {
            lappend keepouts [box_um $block [$blockage getBBox]]
        }
    }
    if {$cell_area == 0} {
        error "no standard cells in the partition"
    }
    set free_area [expr {($x2 - $x1) * ($y2 - $y1) - [union_area $keepouts $core]}]
    set utilization [expr {100.0 * $cell_area / $free_area}]
    set ok [expr {abs($utilization - 54.0) <= 2.0}]
    if {!$ok} {
        incr failures
    }
    puts [format "%s  partition utilization %.1f%% (cells %.0f um2, free core %.0f um2; target 54%% within 2 points)" \
        [expr {$ok ? "pass" : "FAIL"}] $utilization $cell_area $free_area]
    puts [format "FIGURE partition_utilization_pct %.1f" $utilization]

    # CHANNELS AT THE TOP

    # A gap between two facing partitions is a plain channel unless a macro of the top sits in it.
    set block [load_block $::env(UTILIZATION_TOP_DB)]
    set partitions {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            if {[string match RM_* [[$inst getMaster] getName]]} {
                lappend macros [box_um $block [$inst getBBox]]
            } else {
                lappend partitions [list [$inst getName] [box_um $block [$inst getBBox]]]
            }
        }
    }
    if {[llength $partitions] < 2} {
        error "fewer than two partitions at the top"
    }
    set widest 0.0
    set channels 0
    foreach a $partitions {
        foreach b $partitions {
            lassign $a name_a box_a
            lassign $b name_b box_b
            lassign $box_a ax1 ay1 ax2 ay2
            lassign $box_b bx1 by1 bx2 by2
            set gap ""
            if {$bx1 >= $ax2 && min($ay2, $by2) > max($ay1, $by1)} {
                set gap [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
                set width [expr {$bx1 - $ax2}]
            } elseif {$by1 >= $ay2 && min($ax2, $bx2) > max($ax1, $bx1)} {
                set gap [list [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1]
                set width [expr {$by1 - $ay2}]
            }
            if {$gap eq ""} {
                continue
            }
            set holds_macro 0
            foreach macro $macros {
                incr holds_macro [overlaps $gap $macro]
            }
            if {$holds_macro} {
                puts [format "      %s to %s: %.2f um, logic area with a macro" $name_a $name_b $width]
                continue
            }
            incr channels
            set widest [expr {max($widest, $width)}]
            set ok [expr {$width <= 40.0}]
            if {!$ok} {
                incr failures
            }
            puts [format "%s  channel %s to %s: %.2f um (at most 40)" [expr {$ok ? "pass" : "FAIL"}] $name_a $name_b $width]
        }
    }
    if {$channels == 0} {
        error "no plain channel between partitions"
    }
    puts [format "FIGURE widest_channel_um %.2f" $widest]
} message]} {
    puts "FAIL  could not run: $message"
    exit 1
}

if {$failures > 0} {
    puts "utilization: FAIL ($failures)"
    exit 1
}
puts "utilization: PASS"
