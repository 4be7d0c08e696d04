# Hold repair names its buffers hold<N>; the delay cells are kept out of synthesis,
# so every one of them was placed for hold, at SRAM inputs too.
proc is_hold_cell {inst} {
    set master [[$inst getMaster] getName]
    set name [lindex [split [$inst getName] /.] end]
    if {[string match sg13g2_dlygate* $master]} {
        return 1
    }
    return [expr {[string match sg13g2_buf_* $master] && [string match -nocase *hold* $name]}]
}

set failures 0
if {[catch {
    foreach path $::env(HOLD_DBS) {
        if {![file exists $path]} {
            error "no database $path"
        }
        set db [odb::dbDatabase_create]
        odb::read_db $db $path
        set block [[$db getChip] getBlock]
        set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
        set total 0.0
        set hold 0.0
        set count 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match sg13g2_fill* [$master getName]]
                || [string match sg13g2_decap* [$master getName]]} {
                continue
            }
            set area [expr {[$master getWidth] * [$master getHeight] / $scale}]
            set total [expr {$total + $area}]
            if {[is_hold_cell $inst]} {
                set hold [expr {$hold + $area}]
                incr count
            }
        }
        if {$total == 0} {
            error "no standard cells in $path"
        }
        set share [expr {100.0 * $hold / $total}]
        set ok [expr {$share < 10.0}]
        if {!$ok} {
            incr failures
        }
        puts [format "%s  %s: %d hold cells, %.0f of %.0f um2, %.2f%% (under 10%%)" \
            [expr {$ok ? "pass" : "FAIL"}] $path $count $hold $total $share]
        puts [format "FIGURE hold_buffer_pct %s %.2f" [$block getName] $share]
    }
} message]} {
    puts "FAIL  could not run: $message"
    exit 1
}

if {$failures > 0} {
    puts "hold_buffers: FAIL ($failures)"
    exit 1
}
puts "hold_buffers: PASS"
