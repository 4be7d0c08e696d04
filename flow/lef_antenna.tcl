# PIN ANTENNA DATA FOR A BLOCK ABSTRACT
# write_abstract_lef gives the block's pins no antenna values, so a level above can't see
# the gates and diffusion behind them. The values are summed here from the cell views of
# every instance pin on each port's net, read from the LEF text since OpenDB gives the
# pin antenna models no Tcl access.

proc read_lef_antenna_areas {lef_files} {
    set areas [dict create]
    foreach file $lef_files {
        set channel [open $file]
        set macro ""
        set pin ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
                set pin ""
            } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name] && $macro ne ""} {
                set pin $name
            } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
                set pin ""
            } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
                dict set areas $macro $pin $kind [expr {[dict_get_or $areas 0.0 $macro $pin $kind] + $value}]
            }
        }
        close $channel
    }
    return $areas
}

proc dict_get_or {dictionary default args} {
    if {[dict exists $dictionary {*}$args]} {
        return [dict get $dictionary {*}$args]
    }
    return $default
}

# Gate and diffusion area on the net of each signal port of the loaded block.
proc port_antenna_areas {cell_areas} {
    set ports [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set gate 0.0
        set diff 0.0
        foreach iterm [$net getITerms] {
            set macro [[[$iterm getInst] getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set gate [expr {$gate + [dict_get_or $cell_areas 0.0 $macro $pin GATE]}]
            set diff [expr {$diff + [dict_get_or $cell_areas 0.0 $macro $pin DIFF]}]
        }
        dict set ports [$bterm getName] [list $gate $diff]
    }
    return $ports
}

# Copies the abstract, adding each signal pin's areas after its USE line. Every signal
# pin of the abstract must be a port of the loaded block.
proc annotate_lef_antenna {lef_in lef_out lef_files} {
    set ports [port_antenna_areas [read_lef_antenna_areas $lef_files]]
    set input [open $lef_in]
    set output [open $lef_out w]
    set pin ""
    set annotated 0
    while {[gets $input line] >= 0} {
        puts $output $line
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            continue
        }
        if {$pin ne "" && [regexp {^\s*USE\s+SIGNAL\s*;} $line]} {
            if {![dict exists $ports $pin]} {
                close $input
                close $output
                error "abstract pin $pin is no signal port of the block"
            }
            lassign [dict get $ports $pin] gate diff
            if {$diff > 0} {
                puts $output "    ANTENNADIFFAREA [format %.4f $diff] ;"
            }
            if {$gate > 0} {
                puts $output "    ANTENNAMODEL OXIDE1 ;"
                puts $output "      ANTENNAGATEAREA [format %.4f $gate] ;"
            }
            incr annotated
            set pin ""
        }
    }
    close $input
    close $output
    if {$annotated == 0} {
        error "no signal pin annotated in $lef_in"
    }
    puts "pin antenna data: $annotated pins of $lef_out"
    return $annotated
}
