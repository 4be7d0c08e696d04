lassign $argv design view_dir corners modes signoff_timing_dir out_path

array set corner_name {
    slow slow_1p08V_125C
    typ typ_1p20V_25C
    fast fast_1p32V_m40C
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# READERS

# {pin {direction use antenna_kinds}}, for the macro named design
proc lef_pins {path design} {
    set pins [dict create]
    set macro ""
    set pin ""
    foreach line [split [read_file $path] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {$macro ne $design} {
            continue
        }
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            dict set pins $pin {"" "" {}}
        } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
            dict set pins $pin [lreplace [dict get $pins $pin] 0 0 [string tolower $direction]]
        } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)} $line -> use]} {
            dict set pins $pin [lreplace [dict get $pins $pin] 1 1 [string tolower $use]]
        } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s} $line -> kind]} {
            set entry [dict get $pins $pin]
            dict set pins $pin [lreplace $entry 2 2 [lsort -unique [concat [lindex $entry 2] $kind]]]
        }
    }
    if {[dict size $pins] == 0} {
        error "$path: no pins of macro $design"
    }
    return $pins
}

# {port direction} of the module named design, buses expanded bit by bit
proc verilog_ports {path design} {
    set text [read_file $path]
    if {![regexp -indices "\\mmodule\\s+$design\\s*\\(" $text start]} {
        error "$path: no module $design"
    }
    set body_start [string first ";" $text [lindex $start 1]]
    set body_end [string first endmodule $text $body_start]
    set body [string range $text $body_start $body_end]
    set ports [dict create]
    foreach {-> direction msb lsb name} [regexp -all -inline {\m(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $body] {
        if {$msb eq ""} {
            dict set ports $name $direction
            continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            dict set ports $name\[$bit\] $direction
        }
    }
    if {[dict size $ports] == 0} {
        error "$path: module $design has no ports"
    }
    return $ports
}

# {pin direction} of the cell named design; a bus adds its bits as pins
proc liberty_pins {path design} {
    set text [read_file $path]
    set cells [regexp -all -inline {\mcell\s*\(\s*"?([^")\s]+)"?\s*\)} $text]
    if {[llength $cells] != 2 || [lindex $cells 1] ne $design} {
        error "$path: cells [lmap {-> name} $cells {set name}], not the one cell $design"
    }
    set pins [dict create]
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            continue
        }
        if {[regexp {^\s*bus\s*\(} $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            dict set pins $pin $direction
            set pin ""
        }
    }
    return $pins
}

# {design ports}, ports as {name direction}
proc spef_ports {path} {
    set channel [open $path]
    set design ""
    set ports [dict create]
    set in_ports 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DESIGN\s+"([^"]+)"} $line -> design]} {
            continue
        }
        if {$line eq "*PORTS"} {
            set in_ports 1
        } elseif {$in_ports && [string match {\**} $line] && ![string match {\*[0-9]*} $line]} {
            break
        } elseif {$in_ports && [regexp {^(\S+)\s+([IOB])} $line -> name direction]} {
            dict set ports $name [dict get {I input O output B inout} $direction]
        }
    }
    close $channel
    return [list $design $ports]
}

# CHECKS

set results {}
set failures 0

proc result {ok item {detail ""}} {
    upvar #0 results results failures failures
    lappend results [format "%-5s %s%s" [expr {$ok ? "pass" : "FAIL"}] $item [expr {$detail eq "" ? "" : ": $detail"}]]
    if {!$ok} {
        incr failures
    }
}

proc note {item} {
    upvar #0 results results
    lappend results "note  $item"
}

# Names in one set and not the other, or with another direction
proc compare {left_name left right_name right} {
    set faults {}
    foreach name [lsort [dict keys $left]] {
        if {![dict exists $right $name]} {
            lappend faults "$name only in $left_name"
        } elseif {[dict get $left $name] ne [dict get $right $name]} {
            lappend faults "$name [dict get $left $name] in $left_name, [dict get $right $name] in $right_name"
        }
    }
    foreach name [lsort [dict keys $right]] {
        if {![dict exists $left $name]} {
            lappend faults "$name only in $right_name"
        }
    }
    if {[llength $faults] > 8} {
        set faults [concat [lrange $faults 0 7] "and [expr {[llength $faults] - 8}] more"]
    }
    return [join $faults "; "]
}

proc check {item script} {
    if {[catch {uplevel 1 $script} message]} {
        result 0 $item $message
    }
}

set lef_path $view_dir/$design.lef
set netlist_path $view_dir/$design.v
set pg_netlist_path $view_dir/$design.pg.v

check "read $design.lef" {
    set lef [lef_pins $lef_path $design]
    set lef_signals [dict create]
    set lef_names [dict create]
    set lef_supplies {}
    dict for {name entry} $lef {
        lassign $entry direction use
        dict set lef_names $name 1
        if {$use in {power ground}} {
            lappend lef_supplies $name
        } else {
            dict set lef_signals $name $direction
        }
    }
    result [expr {[llength $lef_supplies] > 0}] "LEF supply pins" [join $lef_supplies]
}

check "netlist ports" {
    set ports [verilog_ports $netlist_path $design]
    set fault [compare $design.lef $lef_signals $design.v $ports]
    result [expr {$fault eq ""}] "LEF signal pins equal the netlist's ports ([dict size $ports])" $fault
}

check "power netlist ports" {
    set pg_ports [dict map {name direction} [verilog_ports $pg_netlist_path $design] {set direction 1}]
    set fault [compare $design.lef $lef_names $design.pg.v $pg_ports]
    result [expr {$fault eq ""}] "LEF pins equal the power netlist's ports ([dict size $pg_ports])" $fault
}

# The timing model lists the supply pins as plain inputs, so only the signal pins
# are held to the LEF's directions.
foreach corner $corners {
    check "$design.$corner.lib" {
        set lib [liberty_pins $view_dir/$design.$corner.lib $design]
        set faults [list [compare $design.lef $lef_names $design.$corner.lib [dict map {name direction} $lib {set direction 1}]]]
        set lib_signals [dict filter $lib script {name direction} {dict exists $lef_signals $name}]
        lappend faults [compare $design.lef [dict filter $lef_signals script {name direction} {dict exists $lib $name}] \
            $design.$corner.lib $lib_signals]
        set fault [join [lsearch -all -inline -not -exact $faults ""] "; "]
        result [expr {$fault eq ""}] "Liberty $corner pins equal the LEF pins ([dict size $lib])" $fault
        set clock_arcs [regexp -all {timing_type\s*:\s*max_clock_tree_path} [read_file $view_dir/$design.$corner.lib]]
        result [expr {$clock_arcs > 0}] "Liberty $corner carries the clock tree ($clock_arcs clock pins)"
    }
    check "$design.$corner.spef" {
        lassign [spef_ports $view_dir/$design.$corner.spef] spef_design spef
        result [expr {$spef_design eq $design}] "SPEF $corner design name" $spef_design
        set fault [compare $design.v $ports $design.$corner.spef $spef]
        result [expr {$fault eq ""}] "SPEF $corner ports equal the netlist's ports ([dict size $spef])" $fault
    }
}

# Sign-off writes the constraints that it timed with; the views must hold the same.
# It writes the port loads in its own capacitance unit, so those lines are compared by
# their ports alone.
proc constraint_lines {path} {
    set lines {}
    set loads {}
    foreach line [split [read_file $path] \n] {
        if {$line eq "" || [string match "#*" $line]} {
            continue
        }
        if {[regexp {^set_load .*(\[get_ports .*\])$} $line -> ports]} {
            lappend loads $ports
        } else {
            lappend lines $line
        }
    }
    return [list [lsort $lines] [lsort $loads]]
}

foreach mode $modes {
    foreach corner $corners {
        check "$design.$mode.$corner.sdc" {
            set timed $signoff_timing_dir/$mode/$corner_name($corner)/effective.sdc
            lassign [constraint_lines $view_dir/$design.$mode.$corner.sdc] view_lines view_loads
            lassign [constraint_lines $timed] timed_lines timed_loads
            set differ [expr {[llength $view_lines] + [llength $timed_lines]}]
            foreach line $view_lines {
                if {[lsearch -sorted -exact $timed_lines $line] >= 0} {
                    incr differ -2
                }
            }
            set ok [expr {$differ == 0 && $view_loads eq $timed_loads}]
            result $ok "SDC $mode $corner equals the constraints that sign-off timed ([llength $view_lines] lines)" \
                [expr {$ok ? "" : "$differ lines differ from $timed"}]
        }
    }
}

# Every output has a driver with diffusion inside the block, but an input that reaches
# no gate (an unread port) has no gate area.
check "antenna data" {
    set missing_gate {}
    set missing_diff {}
    set annotated 0
    dict for {name entry} $lef {
        lassign $entry direction use kinds
        if {$use in {power ground}} {
            continue
        }
        if {[llength $kinds] > 0} {
            incr annotated
        }
        if {$direction eq "input" && "GATE" ni $kinds} {
            lappend missing_gate $name
        }
        if {$direction eq "output" && "DIFF" ni $kinds} {
            lappend missing_diff $name
        }
    }
    result [expr {$annotated > 0}] "LEF pin antenna data ($annotated of [dict size $lef_signals] signal pins)"
    result [expr {[llength $missing_diff] == 0}] "LEF outputs with ANTENNADIFFAREA" [join $missing_diff]
    if {[llength $missing_gate] > 0} {
        note "inputs without ANTENNAGATEAREA: [join $missing_gate]"
    }
}

set channel [open $out_path.tmp w]
puts $channel [join $results \n]
close $channel
puts [join $results \n]
if {$failures > 0} {
    puts "views_check: FAIL ($failures)"
    file delete $out_path.tmp
    exit 1
}
file rename -force $out_path.tmp $out_path
puts "views_check: PASS"
