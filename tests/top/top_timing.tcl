# TOP
# orxeq from its LEF and its timing model for one mode and corner.
foreach library $::env(TOP_LIBS) {
    read_liberty $library
}
read_liberty $::env(TOP_MODEL)
foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_verilog $::env(TOP_VERILOG)
link_design orxeq_top

# CONSTRAINTS
# The top takes the block's clocks, case analysis, drivers, loads, derates, port budgets and port exceptions
# from the hand-off constraints, as a chip team would. Anything that names a pin, cell or library cell inside
# the block is dropped, since the model has none of them.
proc commands {text} {
    set found {}
    set buffer ""
    foreach line [split $text \n] {
        append buffer $line
        if {[info complete $buffer\n]} {
            lappend found [string trim $buffer]
            set buffer ""
        } else {
            append buffer \n
        }
    }
    return $found
}

proc port_commands {text} {
    set kept {}
    foreach command [commands $text] {
        if {$command eq "" || [string index $command 0] eq "#"} {
            continue
        }
        set name [lindex [split $command] 0]
        if {$name eq "if"} {
            if {[string match {*orxeq_corner*} [lindex $command 1]]} {
                lappend kept $command
            } else {
                lappend kept {*}[port_commands [lindex $command 2]]
            }
            continue
        }
        if {[regexp {get_pins|get_cells|get_lib_cells|_bank\M} $command]} {
            if {[regexp {^set (\w+) } $command -> variable]} {
                dict set ::inner $variable 1
            }
            continue
        }
        set inner 0
        foreach {match variable} [regexp -all -inline {\$(\w+)} $command] {
            if {$variable ne "orxeq_corner" && [dict exists $::inner $variable]} {
                set inner 1
            }
        }
        if {$inner} {
            continue
        }
        if {$name eq "set"} {
            if {[string match {*\[get_ports *} $command] || [string match {*\[all_*} $command]} {
                lappend kept $command
            } elseif {[regexp {^set (\w+) } $command -> variable]} {
                dict set ::inner $variable 1
            }
            continue
        }
        if {$name in {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_driving_cell
                set_load set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
                set_multicycle_path set_operating_conditions}} {
            lappend kept $command
        }
    }
    return $kept
}

set ::orxeq_corner $::env(TOP_CORNER)
set ::inner {}
set file [open $::env(TOP_SDC)]
set text [read $file]
close $file
set kept [port_commands $text]
foreach command $kept {
    uplevel #0 $command
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# LATENCY-FREE BOUNDS
# A model holds the block's clock latency inside its check and output arcs, where a bound that ignores clock
# latency cannot take it out. The setup slack of a group with such a bound on one of its ports is therefore
# reported but not compared.
set bounded {}
foreach command $kept {
    if {![regexp {^set_max_delay .*-ignore_clock_latency} $command]} {
        continue
    }
    foreach {match pattern} [regexp -all -inline {\[get_ports ([^]]+)\]} $command] {
        foreach port [get_ports -quiet [string trim $pattern "{}"]] {
            dict set bounded [get_full_name $port] 1
        }
    }
}

# SLACK
source [file join [file dirname [info script]] port_groups.tcl]
set out [open $::env(TOP_OUT) w]
puts $out "constraints [llength $kept]"
foreach {group direction patterns} $port_groups {
    set ports [get_ports -quiet $patterns]
    puts $out "group $group setup [group_slack $ports max $direction] hold [group_slack $ports min $direction]"
    foreach port $ports {
        if {[dict exists $bounded [get_full_name $port]]} {
            puts $out "bounded $group"
            break
        }
    }
}
close $out
foreach command $kept {
    puts "kept: [lindex [split $command \n] 0]"
}
