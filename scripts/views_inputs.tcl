# Files after -- are not sign-off's inputs; their hashes are only listed.
lassign $argv report_path out_path
set separator [lsearch -exact $argv --]
if {$separator < 0} {
    set files [lrange $argv 2 end]
    set listed {}
} else {
    set files [lrange $argv 2 $separator-1]
    set listed [lrange $argv $separator+1 end]
}

set channel [open $report_path]
set report [read $channel]
close $channel

if {![regexp {"verdict":\s*"([A-Z]+)"} $report -> verdict]} {
    puts stderr "$report_path: no verdict"
    exit 1
}
if {$verdict ni {PASS OPEN}} {
    puts stderr "$report_path: verdict $verdict, not a whole sign-off run"
    exit 1
}
if {![regexp {"inputs":\s*\{([^\}]*)\}} $report -> inputs]} {
    puts stderr "$report_path: no inputs"
    exit 1
}

set lines [list "verdict $verdict"]
set failed 0
foreach file $files {
    if {![file exists $file]} {
        puts stderr "$file: missing"
        set failed 1
        continue
    }
    if {![regexp "\"[string map {. \\.} $file]\":\\s*\"(\[0-9a-f\]+)\"" $inputs -> recorded]} {
        puts stderr "$file: not among the inputs of $report_path"
        set failed 1
        continue
    }
    set actual [lindex [exec sha256sum $file] 0]
    if {$actual ne $recorded} {
        puts stderr "$file: changed since sign-off read it"
        set failed 1
        continue
    }
    lappend lines "$file $actual"
}
foreach file $listed {
    if {![file exists $file]} {
        puts stderr "$file: missing"
        set failed 1
        continue
    }
    lappend lines "$file [lindex [exec sha256sum $file] 0] (not read by sign-off)"
}
if {$failed} {
    exit 1
}

# The list is rewritten only when it changes, so that the views are made again only then.
set text [join $lines \n]\n
if {[file exists $out_path]} {
    set channel [open $out_path]
    set old_text [read $channel]
    close $channel
    if {$old_text eq $text} {
        exit 0
    }
}
set channel [open $out_path.tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $out_path.tmp $out_path
puts "sign-off inputs changed: $out_path"
