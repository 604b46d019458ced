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
                if {[regexp {^(ROW|LEFT|SRAM|FAIL|NOTE|SPARE) } $line]} {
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
        if {[regexp {^(LEFT|SRAM|NOTE|SPARE) } $row]} { puts $row }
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

# GATES WITH A TIED ENABLE
# The timer takes an enable on a tie cell as a constant, which disables the gate's only rising CLK to GCLK
# arc, so flops behind a gate tied low or tied high get no rising arrival. They are found from the netlist.
set register_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clock_pins [get_full_name [$pin instance]] $pin
}
set tied_flops {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set gate_name [get_full_name $gate]
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $gate_name/ENA]] -filter "direction == output"]
    if {[llength $drivers] != 1 || [set port [[lindex $drivers 0] liberty_port]] eq "NULL"} { continue }
    set function [$port function]
    if {$function ni {0 1}} { continue }
    set level [expr {$function ? "high" : "low"}]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $gate_name/GCLK]] -filter "direction == input"] {
        set name [get_full_name [$load instance]]
        if {[dict exists $register_clock_pins $name]} { dict set tied_flops $name [list $gate_name $level] }
    }
}

proc edge_times {pin clock transition} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {$transition eq "rise"} {
        set pattern "\\(${clock}(?:_bank)? \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
    } else {
        set pattern "\\(${clock}(?:_bank)? v\\) r \\S+ f (\[-0-9.\]+):(\[-0-9.\]+)"
    }
    if {![regexp $pattern $text -> early late]} { return {} }
    return [list $early $late]
}

# Early and late delay of the arcs between two pins for one transition
proc arc_delays {from to transition timed_only} {
    set early {}
    set late {}
    foreach edge [get_timing_edges -from [get_pins $from] -to [get_pins $to]] {
        if {$timed_only && ([$edge is_disabled_constant] || [$edge is_disabled_cond_default])} { continue }
        foreach arc [$edge timing_arcs] {
            if {[$arc from_edge] ne $transition || [$arc to_edge] ne $transition} { continue }
            if {$timed_only && [sta::timing_arc_disabled $edge $arc]} { continue }
            lassign [$edge arc_delay_strings $arc 0 4] minimum maximum
            lappend early $minimum
            lappend late $maximum
        }
    }
    if {![llength $early]} { return {} }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# The rising arrival at a flop behind a tied gate is the gate's CLK arrival, plus the CLK to GCLK arc and
# the GCLK wire from the timer's delay calculation. The timer derates every delay (set_timing_derate in
# the mode constraints) and cannot report the factors, so they are measured on the gate's falling edge,
# which the timer does pass, and applied to the arc and the wire alike.
proc computed_arrival {gate flop clock} {
    set inputs [list [edge_times $gate/CLK $clock rise] [edge_times $gate/CLK $clock fall] \
        [edge_times $gate/GCLK $clock fall] [arc_delays $gate/CLK $gate/GCLK v 1] \
        [arc_delays $gate/CLK $gate/GCLK ^ 0] [arc_delays $gate/GCLK $flop/CLK ^ 0]]
    foreach values $inputs {
        if {[llength $values] != 2} { return {} }
    }
    lassign $inputs rise clock_fall gated_fall fall_arc rise_arc wire
    set arrival {}
    foreach side {0 1} {
        set derate [expr {([lindex $gated_fall $side] - [lindex $clock_fall $side]) / [lindex $fall_arc $side]}]
        lappend arrival [expr {[lindex $rise $side] + $derate * ([lindex $rise_arc $side] + [lindex $wire $side])}]
    }
    lassign $arrival early late
    return [list $late [expr {($late + $early) / 2.0}]]
}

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
set computed {}
set computed_sinks {}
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

    # Flops behind a gate tied high are registers of the domain and count at their computed arrival.
    dict for {name tie} $tied_flops {
        lassign $tie gate level
        if {$level ne "high" || [dict exists $clocked $name]} { continue }
        set times [computed_arrival $gate $name $domain]
        if {![llength $times]} { continue }
        lassign $times late middle
        dict set all_sinks $name $middle
        dict set clocked $name 1
        dict set computed $name [list $domain $late $middle]
        if {[matches $name $infrastructure]} { continue }
        dict set sinks $name $late
        dict incr computed_sinks $domain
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

# A flop at a computed arrival has no timed data paths. It is a port register where a budget input
# reaches its data pins or its outputs reach an output, and the timer times that port against its domain.
set budget_names [lmap port $budget_inputs {get_full_name $port}]
set output_names [lmap port [all_outputs] {get_full_name $port}]
set computed_ports {}
dict for {name values} $computed {
    lassign $values domain late middle
    if {![dict exists $port_off $domain]} { continue }
    set clock_pin [dict get $register_clock_pins $name]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [$clock_pin instance]] {
        set direction [get_property $pin direction]
        if {$direction eq "input" && [get_full_name $pin] ne [get_full_name $clock_pin]} { lappend inputs $pin }
        if {$direction eq "output"} { lappend outputs $pin }
    }
    set budgeted 0
    foreach start [sta::get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_full_name $start] in $budget_names
            && [llength [find_timing_paths -from $start -to [get_clocks $domain] -path_delay max]]} {
            set budgeted 1
            break
        }
    }
    foreach end [sta::get_fanout -from $outputs -endpoints_only -flat] {
        if {$budgeted} { break }
        if {[get_full_name $end] in $output_names
            && [llength [find_timing_paths -from [get_clocks $domain] -to $end -path_delay max]]} {
            set budgeted 1
        }
    }
    if {!$budgeted} { continue }
    dict set computed_ports $name 1
    set off [expr {abs($middle - [dict get $means $domain])}]
    dict incr port_count $domain
    if {$off > [dict get $port_off $domain]} { dict set port_off $domain $off }
    if {$off > $port_limit} {
        puts [format "FAIL %s %s %s: port register %s %.1f ps from the mean, over %.0f (computed arrival)" $mode $corner $domain $name $off $port_limit]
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
    set row [format "ROW %-8s %-3s %-9s %6d %10.1f %10.1f %8.1f %s" $mode $corner $domain $count $latest $earliest $skew $port]
    if {[dict exists $computed_sinks $domain]} {
        append row "  [dict get $computed_sinks $domain] computed"
    }
    puts $row
}
dict for {name values} $computed {
    lassign $values domain late middle
    set counted [expr {[dict exists $computed_ports $name] ? "the domain and port register figures" : "the domain figures"}]
    puts [format "SPARE %s %s %s: %s behind %s with its enable tied high, computed arrival %.1f ps, %+.1f ps from the mean, counted in %s" \
        $mode $corner $domain $name [lindex [dict get $tied_flops $name] 0] $late [expr {$middle - [dict get $means $domain]}] $counted]
}

# Every register must reach a figure, or a trap in the clock network has hidden it. The unused spare flops
# are allowed none: their gate's enable is tied low, which the timer takes as a constant that stops the
# clock in every mode, although scan_en opens the gate in shift mode. Sign-off times them. A flop behind a
# gate tied high must have at least a computed arrival.
set unclocked 0
set spares {}
dict for {name pin} $register_clock_pins {
    if {[dict exists $clocked $name] || [matches $name $infrastructure]} { continue }
    if {[dict exists $tied_flops $name] && [lindex [dict get $tied_flops $name] 1] eq "low"} {
        lappend spares $name
    } else {
        incr unclocked
    }
}
if {[llength $spares]} {
    puts "NOTE $mode $corner: [llength $spares] spare flops behind gates with a tied-low enable have no figure"
}

# UNUSED SPARE FLOPS IN SHIFT
# They are given computed arrivals on lines of their own and stay out of the domain figures, so these
# compare with releases that left them out.
if {$mode eq "shift"} {
    set spare_times {}
    foreach name $spares {
        foreach domain [dict get $domains $mode] {
            if {![dict exists $means $domain]} { continue }
            set times [computed_arrival [lindex [dict get $tied_flops $name] 0] $name $domain]
            if {[llength $times]} {
                dict lappend spare_times $domain $times
                break
            }
        }
    }
    set missing [llength $spares]
    dict for {domain times} $spare_times {
        set mean [dict get $means $domain]
        set lates [lmap pair $times {lindex $pair 0}]
        set offsets [lmap pair $times {expr {[lindex $pair 1] - $mean}}]
        puts [format "SPARE %s %s %s: %d unused spare flops computed apart from the domain, arrival %.1f to %.1f ps, %+.1f to %+.1f ps from the mean" \
            $mode $corner $domain [llength $times] [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        incr missing -[llength $times]
    }
    if {$missing} {
        puts "FAIL $mode $corner: $missing unused spare flops get no computed arrival from their gate"
    }
}

if {$unclocked} {
    puts "FAIL $mode $corner: $unclocked registers outside the infrastructure reach none of [dict get $domains $mode]"
}
