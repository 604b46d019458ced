# The mode's constraints count port budgets from the mean clock arrival at the block's registers, which only
# the sign-off helper can find. The chip gets the same constraints with that reference written out as numbers.
# HANDOFF_STEP=measure runs in the timer once per corner, and HANDOFF_STEP=write then runs in tclsh.

# MEASURE
proc measure {} {
    foreach library $::env(HANDOFF_LIBS) {
        read_liberty $library
    }
    foreach lef $::env(HANDOFF_LEFS) {
        read_lef $lef
    }
    read_def $::env(HANDOFF_DEF)
    read_spef $::env(HANDOFF_SPEF)

    set ::clock_tree_built 1
    uplevel #0 [list source $::env(HANDOFF_SDC)]

    # The helper is asked again in the same state, so it names the register that the constraints used.
    set file [open $::env(HANDOFF_SDC)]
    set text [read $file]
    close $file
    set references {}
    foreach {match clock} [regexp -all -inline {\[at_mean_arrival (\S+)\]} $text] {
        set words [at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "handoff_sdc: $clock has no reference register; is the clock tree built?"
        }
        dict set references $clock [lindex $words $at+1]
    }

    # Arrival queries keep each net's reduced model, which a later set_load does not reach, so the wires
    # are read again before the arrivals are taken, as sign-off does.
    read_spef $::env(HANDOFF_SPEF)

    set out [open $::env(HANDOFF_REFS) w]
    dict for {clock pin} $references {
        set name [get_full_name $pin]
        with_output_to_variable report [list report_arrival -digits 3 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
            error "handoff_sdc: no rising arrival of $clock at $name"
        }
        set mean [format %.3f [mean_clock_arrival $clock]]
        puts $out [list reference $clock $::env(HANDOFF_CORNER) $name $mean $early $late]
    }
    close $out
}

# WRITE
# Top-level commands with their comments, one string each.
proc commands {text} {
    set found {}
    set buffer ""
    foreach line [split $text \n] {
        append buffer $line
        if {[info complete $buffer\n]} {
            lappend found $buffer
            set buffer ""
        } else {
            append buffer \n
        }
    }
    if {$buffer ne ""} {
        error "handoff_sdc: unbalanced command at the end of $::env(HANDOFF_SDC)"
    }
    return $found
}

proc dedent {body} {
    set lines {}
    foreach line [split [string trim $body \n] \n] {
        lappend lines [regsub {^    } $line ""]
    }
    join $lines \n
}

proc indent {body} {
    set lines {}
    foreach line [split $body \n] {
        lappend lines [expr {$line eq "" ? "" : "    $line"}]
    }
    join $lines \n
}

proc corner_value {values} {
    set pairs {}
    foreach corner $::corners {
        lappend pairs $corner [format %.3f [dict get $values $corner]]
    }
    return "\[dict get {$pairs} \$::orxeq_corner\]"
}

# The port delay for a budget against a clock's reference: inputs start at the reference's late arrival
# for -max and its early one for -min, and outputs are required at the same arrivals.
proc port_delay {command variable side budget} {
    set clock [dict get $::arrivals $variable]
    set values {}
    foreach corner $::corners {
        lassign [dict get $::references $clock $corner] pin mean early late
        set arrival [expr {$side eq "max" ? $late : $early}]
        dict set values $corner [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    }
    list $clock [corner_value $values]
}

proc reference_note {variable clock} {
    set lines [list "# The $clock budgets count from the mean $clock arrival at the block's registers. Each delay below" \
        "# is written out from the register nearest that mean, at its late arrival for -max and its early one for" \
        "# -min (ps, derates included):"]
    foreach corner $::corners {
        lassign [dict get $::references $clock $corner] pin mean early late
        lappend lines "#   $corner: $pin, early $early, late $late (mean of the registers $mean)"
    }
    join $lines \n
}

proc rewrite {text} {
    set out {}
    foreach command [commands $text] {
        set line [string trim $command]
        if {$line eq "" || [string index $line 0] eq "#"} {
            lappend out $command
        } elseif {[regexp {^source\s+\S*/sdc\.tcl$} $line]} {
            continue
        } elseif {[regexp {^set (\w+) \[expr \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\}\]$} $line -> name]} {
            dict set ::tree_flags $name 1
        } elseif {[regexp {^set (\w+) \[at_mean_arrival (\S+)\]$} $line -> name clock]} {
            dict set ::arrivals $name $clock
            lappend out [reference_note $name $clock]
        } elseif {[regexp {^if\s} $line] && [tree_condition [lindex $line 1]]} {
            # The hand-off is for the routed block, so only the branch for a built tree is kept.
            if {[llength $line] ni {3 5}} {
                error "handoff_sdc: cannot unwrap '[lindex [split $line \n] 0]'"
            }
            lappend out [rewrite [dedent [lindex $line 2]]]
        } elseif {[regexp {^if\s} $line]} {
            if {[llength $line] != 3} {
                error "handoff_sdc: cannot write out '[lindex [split $line \n] 0]'"
            }
            lappend out "if {[lindex $line 1]} {" [indent [rewrite [dedent [lindex $line 2]]]] "}"
        } elseif {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (.+)$} $line -> name variable side budget objects]} {
            if {![dict exists $::arrivals $variable]} {
                error "handoff_sdc: \$$variable is no reference from at_mean_arrival"
            }
            lassign [port_delay $name $variable $side $budget] clock value
            lappend out "$name -clock $clock -$side $value $objects"
            if {$name eq "set_output_delay"} {
                dict set ::outputs $objects $variable
            }
        } elseif {[regexp {^set_max_delay ([-0-9.]+) (-ignore_clock_latency .*-to (\[get_ports [^]]+\]))$} $line -> bound rest target]} {
            if {![dict exists $::outputs $target]} {
                error "handoff_sdc: $target has no output delay against a reference, or not in the same words"
            }
            # A bound that ignores clock latency also drops the reference's arrival from the output delay,
            # so the arrival that the written-out delay takes off comes off the bound as well.
            set clock [dict get $::arrivals [dict get $::outputs $target]]
            set values {}
            foreach corner $::corners {
                lassign [dict get $::references $clock $corner] pin mean early late
                dict set values $corner [expr {$bound - $late}]
            }
            lappend out "# $bound ps less the late $clock arrival at the reference, as the output delay of $target holds it."
            lappend out "set_max_delay [corner_value $values] $rest"
        } elseif {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|\{\*\}\$} $command]} {
            error "handoff_sdc: cannot write out '[lindex [split $line \n] 0]'"
        } else {
            lappend out $command
        }
    }
    join $out \n
}

proc tree_condition {condition} {
    set condition [string trim $condition]
    if {$condition eq {[info exists ::clock_tree_built] && $::clock_tree_built}} {
        return 1
    }
    expr {[regexp {^\$(\w+)$} $condition -> name] && [dict exists $::tree_flags $name]}
}

proc write_handoff {} {
    set ::corners {slow fast}
    set ::references {}
    set ::arrivals {}
    set ::outputs {}
    set ::tree_flags {}
    foreach path $::env(HANDOFF_REFS) {
        set file [open $path]
        foreach line [split [string trim [read $file]] \n] {
            lassign $line kind clock corner pin mean early late
            dict set ::references $clock $corner [list $pin $mean $early $late]
        }
        close $file
    }

    # The first line of a generated mode file names its template and generator, which mean nothing to the chip.
    set file [open $::env(HANDOFF_SDC)]
    set text [read $file]
    close $file
    regsub {^# Generated by scripts/make_sdc\.py [^\n]*\n} $text "" text
    set body [rewrite $text]
    dict for {variable clock} $::arrivals {
        foreach corner $::corners {
            if {![dict exists $::references $clock $corner]} {
                error "handoff_sdc: no $corner arrival of $clock"
            }
        }
    }

    set mode $::env(HANDOFF_MODE)
    set out [open $::env(HANDOFF_OUT) w]
    puts $out "# Hand-off constraints of orxeq in $mode mode, generated by flow/handoff_sdc.tcl from $::env(HANDOFF_SDC)"
    puts $out "# and the final design. Rebuild them with make views."
    puts $out ""
    puts $out "# CORNER"
    puts $out "# Port delays hold the block's clock arrival, which differs by corner, so orxeq_corner must be set to slow"
    puts $out "# or fast before this file is read."
    puts $out "if {!\[info exists ::orxeq_corner\] || \$::orxeq_corner ni {slow fast}} {"
    puts $out "    error \"orxeq: set orxeq_corner to slow or fast before reading the hand-off constraints\""
    puts $out "}"
    puts $out ""
    puts $out "# The early and late derates below need on-chip variation. Sign-off also times recovery, removal and"
    puts $out "# clock gating checks, which the timer must have switched on."
    puts $out "set_operating_conditions -analysis_type on_chip_variation"
    puts $out ""
    puts $out [string trim $body \n]
    close $out
}

switch -- $::env(HANDOFF_STEP) {
    measure { measure }
    write { write_handoff }
    default { error "handoff_sdc: HANDOFF_STEP is measure or write" }
}
