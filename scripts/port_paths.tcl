# PORT GROUPS
set port_groups {
    {obs_ and ref_ inputs} {obs_* ref_*}
    {eq_ outputs}          {eq_*}
    {APB inputs}           {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}
    {APB outputs and irq}  {apb_prdata* apb_pready apb_pslverr irq}
    {scan pins}            {scan_in* scan_out* scan_en}
    {test pins}            {test_mode test_occ_sel}
    {resets}               {rst_obs_n rst_kal_n rst_apb_n}
}
set other_delay [dict get {max min min max} $delay]

proc port_side {port} {
    expr {[get_property $port direction] eq "input" ? "-from" : "-to"}
}

proc port_timed {port delay} {
    llength [find_timing_paths [port_side $port] $port -path_delay $delay -group_path_count 1]
}

proc worst_port_path {ports delay} {
    set sides {-from {} -to {}}
    foreach port $ports {
        dict lappend sides [port_side $port] $port
    }
    set worst ""
    dict for {side members} $sides {
        if {![llength $members]} continue
        foreach path [find_timing_paths $side $members -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
    }
    return $worst
}

# From the centre of the port's first pin shape to the centre of the instance.
proc port_distance {port cell} {
    set block [ord::get_db_block]
    lassign [[$block findBTerm [get_full_name $port]] getFirstPinLocation] placed pin_x pin_y
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([$block getDbUnitsPerMicron])}
}

proc no_path_reason {port delay other_delay} {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    set side [port_side $port]

    # Held by case analysis
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
        if {[sta::pin_case_logic_value $pin] eq $value} {
            return "held at $value by set_case_analysis"
        }
        return "held at $value through case analysis"
    }

    # Timed for the other check only
    if {[port_timed $port $other_delay]} {
        return "[dict get {max setup min hold} $delay] cut by set_false_path"
    }

    # Outputs
    if {$side eq "-to"} {
        with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
        if {$name in [split $unconstrained " \n"]} {
            return "no output delay"
        }
        return "cut by set_false_path"
    }

    # Inputs
    if {![llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]]} {
        return "no load in the netlist"
    }
    with_output_to_variable arrival [list report_arrival $pin]
    if {![string match "*(*" $arrival]} {
        return "no input delay"
    }
    set loose [lindex [find_timing_paths -from $port -path_delay $delay -unconstrained -group_path_count 1] 0]
    if {$loose ne ""} {
        set gate [get_cells -of_objects [get_property $loose endpoint]]
        foreach output [get_pins -of_objects $gate -filter "direction == output"] {
            set value [sta::pin_sim_logic_value $output]
            if {$value in {0 1}} {
                return "blocked at [get_full_name $gate], held at $value through case analysis"
            }
        }
    }
    return "cut by set_false_path"
}

# A bus whose bits share a reason is named once, as scan_in, or as scan_in (3 of 8) for some of its bits.
proc bus_names {ports} {
    set widths {}
    foreach port [get_ports *] {
        dict incr widths [regsub {\[\d+\]$} [get_full_name $port] ""]
    }
    set counts {}
    foreach port $ports {
        dict incr counts [regsub {\[\d+\]$} [get_full_name $port] ""]
    }
    lmap {bus count} $counts {
        expr {$count == [dict get $widths $bus] ? $bus : "$bus ($count of [dict get $widths $bus])"}
    }
}

proc reasons_of {ports delay other_delay} {
    set reasons {}
    foreach port $ports {
        dict lappend reasons [no_path_reason $port $delay $other_delay] $port
    }
    join [lmap {reason members} $reasons { format "%s (%s)" $reason [join [bus_names $members] ", "] }] "; "
}

# PORT PATHS
# The port register is the instance at the other end of the path from the port.
set rows {{Group {Slack (ps)} Start End {Port register} {Distance (um)}}}
set partial {}
foreach {group patterns} $port_groups {
    set ports {}
    foreach pattern $patterns {
        set matched [get_ports -quiet $pattern]
        if {![llength $matched]} {
            error "port_paths: no port matches $pattern in group $group"
        }
        lappend ports {*}$matched
    }

    set path [worst_port_path $ports $delay]
    if {$path eq ""} {
        lappend rows [list $group none "no $check path: [reasons_of $ports $delay $other_delay]"]
        continue
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[instance_of $start] eq ""} {
        lassign [list $start $end] port far_pin
    } else {
        lassign [list $end $start] port far_pin
    }
    set register [get_cells -quiet -of_objects $far_pin]
    if {[llength $register]} {
        set place [list [get_full_name $register] [format %.1f [port_distance $port $register]]]
    } else {
        set place {{none, port to port} {}}
    }
    lappend rows [list $group [format %.1f [get_property $path slack]] [get_full_name $start] [get_full_name $end] {*}$place]

    set missing [lmap member $ports { expr {[port_timed $member $delay] ? [continue] : $member} }]
    if {[llength $missing]} {
        lappend partial "$group: [reasons_of $missing $delay $other_delay]"
    }
}

set report [open $::env(WORST_PORTS) w]
puts $report "$::env(WORST_MODE) $check at $::env(WORST_CORNER), ports"
write_table $report $rows
foreach line $partial {
    puts $report "   no $check path from or to some ports of $line"
}
close $report
