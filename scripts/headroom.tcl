# HEADROOM GROUPS
# A path goes to the first group that takes it. Ports take paths that start or end at a port, crossings
# those under a set_max_delay bound or into a synchronizer's first stage. The rest go by the name of the
# start or end instance, or either, as listed, and other logic takes what is left.
set headroom_groups {
    {tap manager and SRAM reads} {start *.u_macro end u_tap_manager.*}
    {Kalman FMA loop}            {either u_kalman.*u_fma*}
    {FIR taps}                   {end u_wl_fir.*tap*}
    {FIR sum and output}         {end u_wl_fir.*}
    {capture}                    {end u_capture.*}
    {controllers}                {either u_clock_ctrl.*}
    {other logic}                {either *}
}

proc headroom_group {path groups} {
    set start [instance_of [get_property $path startpoint]]
    set end [instance_of [get_property $path endpoint]]
    if {$start eq "" || $end eq ""} {
        return ports
    }
    if {[$path is_path_delay] || [string match *sync_stage1* $end]} {
        return crossings
    }
    foreach {group rules} $groups {
        foreach {side pattern} $rules {
            set names [dict get [list start [list $start] end [list $end] either [list $start $end]] $side]
            if {[llength [lsearch -all -inline -glob $names $pattern]]} {
                return $group
            }
        }
    }
}

# From the launch clock at the start register's clock pin, or from the input delay at a port, to the end pin.
# Every set_max_delay in the constraints ignores clock latency, so a bounded path counts from its clock edge.
proc data_delay {path} {
    set points [get_property $path points]
    set arrival [get_property [lindex $points end] arrival]
    set clock_pin [launch_clock_pin $path]
    if {$clock_pin eq ""} {
        return [expr {$arrival - [get_property [lindex $points 0] arrival]}]
    }
    if {[$path is_path_delay]} {
        return $arrival
    }
    expr {$arrival - [launch_arrival $clock_pin [get_name [get_property $path startpoint_clock]] max]}
}

# WORST PATH OF EACH GROUP AND CLOCK
# The worst path into each endpoint can belong to an earlier group, so the groups named by their start
# instances also take the worst path from those instances into each endpoint.
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
foreach {group rules} $headroom_groups {
    foreach {side pattern} $rules {
        if {$side ne "end" && $pattern ne "*"} {
            lappend paths {*}[find_timing_paths -from [get_cells $pattern] -path_delay max -group_path_count 1000000 \
                -endpoint_path_count 1]
        }
    }
}

set worst {}
# A path whose end has no clock, such as a spare flop behind its held gate, is listed under none.
foreach path $paths {
    set clock [get_property $path endpoint_clock]
    set key [list [expr {$clock eq "" ? "none" : [get_name $clock]}] [headroom_group $path $headroom_groups]]
    if {![dict exists $worst $key] || [get_property $path slack] < [get_property [dict get $worst $key] slack]} {
        dict set worst $key $path
    }
}

set groups [concat ports crossings [dict keys $headroom_groups]]
foreach group $groups {
    if {![llength [dict filter $worst script {key path} { expr {[lindex $key 1] eq $group} }]]} {
        error "headroom: no path in group $group"
    }
}

# HEADROOM TABLE
set rows {{Clock Group {Period or bound (ps)} {Slack (ps)} {Data delay (ps)} {Shortest (ps)} {Worst path}}}
foreach clock [all_clocks] {
    foreach group $groups {
        set key [list [get_name $clock] $group]
        if {![dict exists $worst $key]} continue
        set path [dict get $worst $key]
        set period [expr {[$path target_clk_time] * 1e12}]
        set slack [get_property $path slack]
        lappend rows [list [get_name $clock] $group [format %.1f $period] [format %.1f $slack] \
            [format %.1f [data_delay $path]] [format %.1f [expr {$period - $slack}]] \
            "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"]
    }
}

set report [open $::env(WORST_HEADROOM) w]
puts $report "$::env(WORST_MODE) $check at $::env(WORST_CORNER), headroom by clock and group"
write_table $report $rows
puts $report "   a path under a set_max_delay bound gives the bound for the period, and the shortest bound that it meets"
dict for {key path} $worst {
    if {[lindex $key 0] eq "none"} {
        puts $report [format "   no clock at the end, %s: slack %.1f ps, %s -> %s" [lindex $key 1] [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $report
