# Compares two sets of timing results and fails on a difference over the limit, or on a result that is missing.
# usage: tclsh tests/top/compare.tcl KIND WORK LIMIT_PS CASE..
#   constraints  the hand-off constraints (WORK/block) against the mode's own (WORK/mode), worst slack and groups
#   signoff      the hand-off constraints on sign-off's wires (WORK/signoff) against WORK/signoff/report.json
#   top          the port groups at the top (WORK/top) against the block's flat timing (WORK/block)
# A case is MODE_CORNER, and each result is the output of tests/top/block_timing.tcl or top_timing.tcl.

lassign $argv kind work limit
set cases [lrange $argv 3 end]
set failed 0

proc fail {message} {
    puts "FAIL $message"
    set ::failed 1
}

# {worst {setup S hold H} group {NAME {setup S hold H}}} of one session.
proc results {path} {
    set found {}
    if {![file exists $path]} {
        fail "$path is missing"
        return $found
    }
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^worst (setup|hold) (\S+)$} $line -> side slack]} {
            dict set found worst $side $slack
        } elseif {[regexp {^group (\S+) setup (\S+) hold (\S+)$} $line -> name setup hold]} {
            dict set found group $name [dict create setup $setup hold $hold]
        } elseif {[regexp {^bounded (\S+)$} $line -> name]} {
            dict set found bounded $name 1
        }
    }
    close $file
    if {![dict exists $found group]} {
        fail "$path holds no port groups"
    }
    return $found
}

# A bounded row is printed and not judged.
proc row {mode corner what check reference measured {bounded 0}} {
    if {$reference eq "none" && $measured eq "none"} {
        set diff none
    } elseif {$reference eq "none" || $measured eq "none"} {
        set diff missing
    } else {
        set diff [format %.3f [expr {$measured - $reference}]]
    }
    set note [expr {$bounded ? "bounded" : ""}]
    puts [format "%-8s %-6s %-9s %-6s %10s %10s %8s %s" $mode $corner $what $check $reference $measured $diff $note]
    if {!$bounded && ($diff eq "missing" || ($diff ne "none" && abs($diff) > $::limit))} {
        fail "$mode $corner $what $check: $reference ps against $measured ps"
    }
}

proc groups {mode corner reference measured} {
    if {![dict exists $reference group] || ![dict exists $measured group]} {
        return
    }
    dict for {group slacks} [dict get $reference group] {
        foreach check {setup hold} {
            if {![dict exists $measured group $group $check]} {
                fail "$mode $corner $group: not timed"
                continue
            }
            set bounded [expr {$check eq "setup" && [dict exists $measured bounded $group]}]
            row $mode $corner $group $check [dict get $slacks $check] [dict get $measured group $group $check] $bounded
        }
    }
}

switch -- $kind {
    constraints {
        puts [format "%-8s %-6s %-9s %-6s %10s %10s %8s" mode corner group check own hand-off diff]
        foreach case $cases {
            lassign [split $case _] mode corner
            set own [results $work/mode/$case.txt]
            set handoff [results $work/block/$case.txt]
            foreach check {setup hold} {
                if {![dict exists $own worst $check] || ![dict exists $handoff worst $check]} {
                    fail "$case: no worst $check"
                    continue
                }
                row $mode $corner worst $check [dict get $own worst $check] [dict get $handoff worst $check]
            }
            groups $mode $corner $own $handoff
        }
    }
    signoff {
        set report $work/signoff/report.json
        set text ""
        if {[file exists $report]} {
            set file [open $report]
            set text [read $file]
            close $file
        } else {
            fail "$report is missing"
        }
        puts [format "%-8s %-6s %-9s %-6s %10s %10s %8s" mode corner what check sign-off hand-off diff]
        foreach case $cases {
            lassign [split $case _] mode corner
            set check [expr {$corner eq "slow" ? "setup" : "hold"}]
            set name [format "%s_slack_%s_%s_ns" $check $mode [expr {$corner eq "slow" ? "SS" : "FF"}]]
            if {![regexp "\"$name\": (\[-0-9.e\]+)" $text -> signoff]} {
                fail "$name is not in $report"
                continue
            }
            set handoff [results $work/signoff/$case.txt]
            if {![dict exists $handoff worst $check]} {
                fail "$case: no worst $check"
                continue
            }
            row $mode $corner worst $check [format %.3f [expr {$signoff * 1000}]] [dict get $handoff worst $check]
        }
    }
    top {
        puts [format "%-8s %-6s %-9s %-6s %10s %10s %8s" mode corner group check block top diff]
        foreach case $cases {
            lassign [split $case _] mode corner
            groups $mode $corner [results $work/block/$case.txt] [results $work/top/$case.txt]
        }
    }
    default {
        fail "unknown comparison $kind"
    }
}

if {$failed} {
    puts "HANDOFF CHECK FAIL"
    exit 1
}
puts "HANDOFF CHECK PASS"
