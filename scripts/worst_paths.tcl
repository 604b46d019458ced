# DESIGN
# One mode at one corner. The extracted wires are read before the constraints, so that the port
# budgets take their reference pin from the routed clock tree.
# The router's timer takes its settings from the tools folder, so that it times the inputs of a gate one at a
# time, as sign-off does. By default it reads two inputs on one net as switching together, which put hold into
# the direct tap SRAM 8.4 ps under sign-off's figure.
set script_dir [file dirname [info script]]
source [file join $script_dir .. tools views.tcl]

foreach library $::env(WORST_LIBS) {
    read_liberty $library
}
read_db $::env(WORST_ODB)

# A placed design has no tree and no extraction, so its clocks are ideal and its wires estimated.
if {$::env(WORST_SPEF) ne ""} {
    read_spef $::env(WORST_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(WORST_SDC)
} else {
    set ::clock_tree_built 0
    read_sdc $::env(WORST_SDC)
    source [file join $script_dir .. flow placed_wires.tcl]
}

# WORST PATHS
set check $::env(WORST_CHECK)
set delay [dict get {setup max hold min} $check]
set paths [lrange [find_timing_paths -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] 0 2]
if {![llength $paths]} {
    error "worst_paths: no constrained $check path in $::env(WORST_MODE)"
}

proc instance_of {pin} {
    set cells [get_cells -quiet -of_objects $pin]
    expr {[llength $cells] ? [get_full_name $cells] : ""}
}

# The clock pin follows the start pin in the path's pins, which run from the end back to the clock source.
proc launch_clock_pin {path} {
    set start [get_property $path startpoint]
    set pins [[$path path] pins]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
    expr {$clock_pin ne "" && [instance_of $clock_pin] eq [instance_of $start] ? $clock_pin : ""}
}

# The launch clock's arrival at the start register, from the pin's report: late for setup, early for hold.
proc launch_arrival {pin clock delay} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double $early] || ![string is double $late]} {
        error "worst_paths: no arrival of $clock at [get_full_name $pin]"
    }
    expr {$delay eq "max" ? $late : $early}
}

set report [open $::env(WORST_REPORT) w]
puts $report "$::env(WORST_MODE) $check at $::env(WORST_CORNER)"
set rank 0
foreach path $paths {
    incr rank
    set start [get_property $path startpoint]
    set launch_clock [get_name [get_property $path startpoint_clock]]
    set capture_clock [get_name [get_property $path endpoint_clock]]

    set clock_pin [launch_clock_pin $path]
    set launch $launch_clock
    set steps {}
    if {$clock_pin ne ""} {
        set clock_at [launch_arrival $clock_pin $launch_clock $delay]
        set launch "$launch_clock at [format %.1f $clock_at] ps"
        lappend steps [list [instance_of $clock_pin] $clock_pin $clock_at]
    }
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        lappend steps [list [instance_of $pin] $pin [get_property $point arrival]]
    }
    set capture "$capture_clock at [format %.1f [expr {[$path target_clk_delay] * 1e12}]] ps"

    # Pins of one instance in a row make one cell delay, the step to the next instance a wire.
    set worst_cell {0.0 {}}
    set worst_wire {0.0 {}}
    set entry [lindex $steps 0]
    set last $entry
    foreach step [concat [lrange $steps 1 end] {{{} {} {}}}] {
        lassign $step instance pin arrival
        if {$instance ne "" && $instance eq [lindex $last 0]} {
            set last $step
            continue
        }
        set cell [expr {[lindex $last 2] - [lindex $entry 2]}]
        if {[lindex $entry 0] ne "" && $cell > [lindex $worst_cell 0]} {
            set worst_cell [list $cell [list [lindex $entry 0] [get_property [get_cells -of_objects [lindex $entry 1]] ref_name] \
                [get_property [lindex $entry 1] lib_pin_name] [get_property [lindex $last 1] lib_pin_name]]]
        }
        if {$pin ne "" && $arrival - [lindex $last 2] > [lindex $worst_wire 0]} {
            set worst_wire [list [expr {$arrival - [lindex $last 2]}] [list [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]]]
        }
        set entry $step
        set last $step
    }

    puts $report [format "%d  slack %.1f ps  %s -> %s" $rank [get_property $path slack] [get_full_name $start] \
        [get_full_name [get_property $path endpoint]]]
    puts $report "   clocks  $launch -> $capture"
    if {[llength [lindex $worst_cell 1]]} {
        lassign [lindex $worst_cell 1] instance master input output
        puts $report [format "   cell    %.1f ps  %s (%s %s -> %s)" [lindex $worst_cell 0] $instance $master $input $output]
    }
    if {[llength [lindex $worst_wire 1]]} {
        lassign [lindex $worst_wire 1] net load
        puts $report [format "   wire    %.1f ps  %s to %s" [lindex $worst_wire 0] $net $load]
    }
}
close $report

# Rows in columns two spaces apart, numbers to the right. A row shorter than the header runs its last cell
# on past the columns.
proc write_table {channel rows} {
    set widths [lrepeat [llength [lindex $rows 0]] 0]
    foreach row $rows {
        if {[llength $row] != [llength $widths]} continue
        set widths [lmap cell $row width $widths { expr {max($width, [string length $cell])} }]
    }
    foreach row $rows {
        set line [lmap cell [lrange $row 0 end-1] width [lrange $widths 0 [llength $row]-2] {
            format [expr {[string is double -strict $cell] ? "%*s" : "%-*s"}] $width $cell
        }]
        set last [lindex $row end]
        if {[llength $row] == [llength $widths] && [string is double -strict $last]} {
            set last [format %*s [lindex $widths end] $last]
        }
        puts $channel [string trimright [join [concat $line [list $last]] "  "]]
    }
}

# PORT PATHS
source [file join $script_dir port_paths.tcl]

# HEADROOM
if {$::env(WORST_HEADROOM) ne ""} {
    source [file join $script_dir headroom.tcl]
}
