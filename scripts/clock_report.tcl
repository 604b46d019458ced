set insertion_limit 350.0
set skew_limit 80.0
set port_limit 30.0

# LEFT OUT OF THE DOMAIN FIGURES
# The controllers, the pclk mux and the reset synchronizers are clock infrastructure. The controllers' own
# flops run on the ungated fast clocks ahead of the domain, and no data path joins them to its flops.
set infrastructure {u_clock_ctrl[./]}
# The capture SRAMs are clocked by both trees through their switches and are listed against both domains.
set capture_srams {u_capture[./]}

proc environment {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# DRIVER
# Each mode and corner is timed in a session of its own, so that no other corner's latency leaks in.
if {![info exists ::env(CLOCK_MODE)]} {
    if {![info exists ::env(CLOCK_DEF)] || ![file exists $::env(CLOCK_DEF)]} {
        puts "FAIL no design: set CLOCK_DEF to a routed DEF with its clock tree and CLOCK_SPEF_SS and CLOCK_SPEF_FF\
            to its extraction, and optionally CLOCK_MODES, CLOCK_CORNERS and CLOCK_CONSTRAINTS (the folder of the\
            mode constraints, constraints/1.3 for release 1.3)"
        exit 1
    }

    # The tree is judged on extracted wires alone, because placement estimates read the final design's
    # shift skew at SS as 82 ps against 45 ps extracted. A missing SPEF therefore fails the report.
    set corners [environment CLOCK_CORNERS "SS FF"]
    set missing 0
    foreach corner $corners {
        set name CLOCK_SPEF_$corner
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "FAIL $corner: extraction missing, $name is not set"
            set missing 1
        } elseif {![file exists $::env($name)]} {
            puts "FAIL $corner: extraction missing, $name names $::env($name), which does not exist"
            set missing 1
        }
    }
    if {$missing} {
        puts "FAIL clock report"
        exit 1
    }

    set failed 0
    set rows {}
    foreach mode [environment CLOCK_MODES "func shift capture"] {
        foreach corner $corners {
            set ::env(CLOCK_MODE) $mode
            set ::env(CLOCK_CORNER) $corner
            if {[catch {exec openroad -no_init -no_splash -exit [info script] 2>@1} output]} {
                set failed 1
            }
            set rows_found 0
            foreach line [split $output "\n"] {
                if {[regexp {^(ROW|LEFT|SRAM|FAIL|NOTE) } $line]} {
                    lappend rows $line
                    incr rows_found
                }
            }
            if {!$rows_found} {
                lappend rows "FAIL $mode $corner: the timing session gave no figures"
                puts $output
                set failed 1
            }
        }
    }
    unset ::env(CLOCK_MODE)

    puts [format "%-8s %-3s %-9s %6s %10s %10s %8s %9s %6s" mode cor domain sinks insertion earliest skew port_off ports]
    foreach row $rows {
        if {[string match "ROW *" $row]} { puts [string range $row 4 end] }
    }
    puts ""
    foreach row $rows {
        if {[regexp {^(LEFT|SRAM|NOTE) } $row]} { puts $row }
    }
    foreach row $rows {
        if {[string match "FAIL *" $row]} {
            puts $row
            set failed 1
        }
    }
    puts [expr {$failed ? "FAIL clock report" : "PASS clock report: insertion, skew and port registers within limits"}]
    exit $failed
}

# DESIGN
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set platform [environment PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set macros {fakeram7_64x256 fakeram7_128x64 fakeram_256x64}

foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*] {
    if {![string match *250407* $library]} { read_liberty $library }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach library [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $library
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
read_sdc [environment CLOCK_CONSTRAINTS constraints]/$mode.sdc
set_propagated_clock [all_clocks]

# An ICG whose SE is held high passes no rising edge in the timer, which would leave every gated flop out
# of the shift figures. The SE value does not change the clock arc, so scan_en is freed for this report.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# PARASITICS
read_spef $::env(CLOCK_SPEF_$corner)

# SINKS
# The clock network is traced without constants, so a register can be listed under a clock whose
# rising edge never reaches it. Membership and latency are taken from the arrivals themselves.
# The capture SRAMs are clocked by each master's bank clock (clk_obs_bank), counted with the master.
proc arrivals {pin clock} {
    with_output_to_variable text [list report_arrival $pin]
    if {![regexp "\\(${clock}(?:_bank)? \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return {} }
    return [list $late [expr {($late + $early) / 2.0}]]
}

proc matches {name pattern} {
    return [regexp "^$pattern" $name]
}

# Clocks at the port registers, as the budgets count them in each mode.
set port_clocks [dict create func {clk_obs pclk} shift {scan_clk} capture {clk_obs scan_clk}]
set domains [dict create func {clk_obs clk_kal pclk} shift {scan_clk} capture {clk_obs clk_kal scan_clk}]

set clocked {}
foreach domain [dict get $domains $mode] {
    set sinks {}
    set all_sinks {}
    set left 0
    foreach pin [all_registers -clock [get_clocks $domain] -edge_triggered -clock_pins] {
        set times [arrivals $pin $domain]
        if {![llength $times]} { continue }
        lassign $times late middle
        set name [get_full_name [$pin instance]]
        dict set all_sinks $name $middle
        dict set clocked $name 1
        if {[matches $name $infrastructure]} {
            incr left
            continue
        }
        dict set sinks $name $late
    }

    # SRAMs on one clock belong to its domain, and the capture SRAMs are compared with it.
    foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
        set pin [get_pins -of_objects $macro -filter "name == clk"]
        if {![llength $pin]} { continue }
        set times [arrivals $pin $domain]
        if {![llength $times]} { continue }
        lassign $times late middle
        set name [get_full_name $macro]
        if {[matches $name $capture_srams]} {
            lappend capture_rows [list $name $domain $late]
            continue
        }
        dict set sinks $name $late
    }

    if {![dict size $sinks]} {
        puts "FAIL $mode $corner $domain: no sinks"
        continue
    }
    set lates [dict values $sinks]
    set latest [tcl::mathfunc::max {*}$lates]
    set earliest [tcl::mathfunc::min {*}$lates]
    set skew [expr {$latest - $earliest}]
    set mean [expr {[tcl::mathop::+ {*}[dict values $all_sinks]] / [dict size $all_sinks]}]
    dict set means $domain $mean
    dict set figures $domain [list [dict size $sinks] $latest $earliest $skew]
    puts "LEFT $mode $corner $domain: $left clock infrastructure flops under u_clock_ctrl, the capture SRAMs\
        (listed below), clock gates and lockup latches, which are no edge-triggered sinks"
    if {$latest > $insertion_limit} {
        puts [format "FAIL %s %s %s: insertion %.1f ps over %.0f" $mode $corner $domain $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
        puts [format "FAIL %s %s %s: skew %.1f ps over %.0f" $mode $corner $domain $skew $skew_limit]
    }
}

# CAPTURE SRAMS
if {[info exists capture_rows]} {
    foreach row $capture_rows {
        lassign $row name domain late
        lassign [dict get $figures $domain] count latest earliest
        puts [format "SRAM %s %s %s on %s: %.1f ps, domain %.1f to %.1f ps" $mode $corner $name $domain $late $earliest $latest]
    }
}

# PORT REGISTERS
set port_off {}
set port_count {}
foreach domain [dict get $port_clocks $mode] {
    dict set port_off $domain 0.0
    dict set port_count $domain 0
}
set register_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clock_pins [get_full_name [$pin instance]] $pin
}
proc port_register {pin} {
    set name [get_full_name [$pin instance]]
    if {[dict exists $::register_clock_pins $name]} { return [dict get $::register_clock_pins $name] }
    return ""
}
# The resets and test_occ_sel are bounded by a maximum delay alone and have no budget to keep.
set budget_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {rst_obs_n rst_kal_n rst_apb_n test_occ_sel}} { lappend budget_inputs $port }
}
set register_pins {}
foreach path_end [find_timing_paths -from $budget_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock_pin [port_register [$path_end pin]]
    if {$clock_pin ne ""} { dict set register_pins [get_full_name $clock_pin] $clock_pin }
}
# A path's pins run from its end back to its launching clock, so the first register met is its start.
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 64] {
    foreach pin [[$path_end path] pins] {
        set clock_pin [port_register $pin]
        if {$clock_pin ne ""} {
            dict set register_pins [get_full_name $clock_pin] $clock_pin
            break
        }
    }
}
dict for {name pin} $register_pins {
    foreach domain [dict keys $port_off] {
        set times [arrivals $pin $domain]
        if {![llength $times] || ![dict exists $means $domain]} { continue }
        lassign $times late middle
        set off [expr {abs($middle - [dict get $means $domain])}]
        dict incr port_count $domain
        if {$off > [dict get $port_off $domain]} { dict set port_off $domain $off }
        if {$off > $port_limit} {
            puts [format "FAIL %s %s %s: port register %s %.1f ps from the mean, over %.0f" $mode $corner $domain $name $off $port_limit]
        }
    }
}

# FIGURES
dict for {domain values} $figures {
    lassign $values count latest earliest skew
    if {[dict exists $port_off $domain]} {
        set port [format "%9.1f %6d" [dict get $port_off $domain] [dict get $port_count $domain]]
    } else {
        set port [format "%9s %6s" - -]
    }
    puts [format "ROW %-8s %-3s %-9s %6d %10.1f %10.1f %8.1f %s" $mode $corner $domain $count $latest $earliest $skew $port]
}

# Every register must reach a figure, or a trap in the clock network has hidden it. The spare flops are
# allowed none: their gate's enable is tied low, which the timer takes as a constant that stops the clock
# in every mode, although scan_en opens the gate in shift mode. Sign-off times them.
set unclocked 0
set spares 0
dict for {name pin} $register_clock_pins {
    if {[dict exists $clocked $name] || [matches $name $infrastructure]} { continue }
    if {[string match spare_*_flop_* $name]} {
        incr spares
    } else {
        incr unclocked
    }
}
if {$spares} {
    puts "NOTE $mode $corner: $spares spare flops behind gates with a tied-low enable have no figure"
}
if {$unclocked} {
    puts "FAIL $mode $corner: $unclocked registers outside the infrastructure reach none of [dict get $domains $mode]"
}
