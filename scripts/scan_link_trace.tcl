# DESIGN
# Shift mode at the fast corner, with the built tree.
set script_dir [file dirname [info script]]
source [file join $script_dir .. tools views.tcl]

foreach library $::env(TRACE_LIBS) {
    read_liberty $library
}
read_db $::env(TRACE_ODB)
set ::clock_tree_built 1

# A design from before routing has its wires estimated from the placement, as the tree stage's repair saw them.
if {$::env(TRACE_SPEF) ne ""} {
    read_spef $::env(TRACE_SPEF)
    read_sdc $::env(TRACE_SDC)
} else {
    read_sdc $::env(TRACE_SDC)
    source [file join $script_dir .. flow placed_wires.tcl]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# NET DRIVERS
proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# CLOCK SOURCES
# From a clock pin up through buffers and inverters. The first tree buffer is the leaf and the first other
# cell is the bank, by the rule of scan_links.py, so that both tell the same links apart as inside a bank.
# A branch that starts at a port has the port's net as its bank.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    set leaf none
    while {[set driver [driver_of $net]] ne ""} {
        set source [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$source getMaster] getName]]} {
            return [list $leaf [$source getName]]
        }
        if {$leaf eq "none" && [string match clkbuf_* [$source getName]]} {
            set leaf [$source getName]
        }
        set net [[$source findITerm A] getNet]
    }
    return [list $leaf [expr {$net eq "NULL" ? "none" : [$net getName]}]]
}

# ARRIVALS
# The earliest arrival in ps from the rise of scan_clk, which launches and captures every shift link. At a
# clock pin that is the early rise, at QN the earlier of its two edges.
proc early_arrival {pin_name} {
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin_name]]
    if {![regexp {\(scan_clk \^\) r (\S+):\S+ f (\S+):} $text -> rise fall]} {
        error "scan_link_trace: no arrival from scan_clk at $pin_name"
    }
    set edges {}
    foreach edge [list $rise $fall] {
        if {[string is double -strict $edge]} {
            lappend edges $edge
        }
    }
    if {![llength $edges]} {
        error "scan_link_trace: no arrival from scan_clk at $pin_name"
    }
    return [tcl::mathfunc::min {*}$edges]
}

# SCAN LINKS
# Each SI is followed back through buffers and inverter pairs to what launches it. Links from a scan_in port
# or a lockup latch are counted and not written.
set output [open $::env(TRACE_OUT) w]
puts $output [join {capture launch capture_cell launch_cell capture_bank launch_bank capture_leaf launch_leaf \
    capture_arrival launch_arrival arrival_difference hold_skew launch_delay buffers inverters distance wire_length \
    hold_slack} "\t"]
set links 0
set ports 0
set latches 0
set others 0
foreach inst [$block getInsts] {
    if {![string match {SDF[HL]*} [[$inst getMaster] getName]]} {
        continue
    }
    set capture_pin [$inst findITerm SI]
    set net [$capture_pin getNet]
    set buffers 0
    set inverters 0
    set nets {}
    set source ""
    while {[set driver [driver_of $net]] ne ""} {
        lappend nets $net
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match BUF* $master] || [string match HB* $master]} {
            incr buffers
        } elseif {[string match INV* $master]} {
            incr inverters
        } else {
            break
        }
        set net [[$source findITerm A] getNet]
    }
    if {$driver eq "" && $net ne "NULL" && [llength [$net getBTerms]]} {
        incr ports
        continue
    }
    if {$driver eq ""} {
        puts "scan_link_trace: [$inst getName]/SI has no driver"
        incr others
        continue
    }
    if {[string match DLL* $master]} {
        incr latches
        continue
    }
    if {![string match {SDF[HL]*} $master] || [[$driver getMTerm] getName] ne "QN"} {
        puts "scan_link_trace: [$inst getName]/SI is driven by [$source getName] ($master)"
        incr others
        continue
    }

    lassign [clock_source $inst] capture_leaf capture_bank
    lassign [clock_source $source] launch_leaf launch_bank
    set capture_arrival [early_arrival "[$inst getName]/CLK"]
    set launch_arrival [early_arrival "[$source getName]/CLK"]
    set launch_delay [expr {[early_arrival "[$source getName]/QN"] - $launch_arrival}]

    lassign [$capture_pin getAvgXY] found capture_x capture_y
    lassign [$driver getAvgXY] found launch_x launch_y
    set distance [expr {(abs($capture_x - $launch_x) + abs($capture_y - $launch_y)) / double($units)}]

    # The first net also reaches the launch flop's functional loads, whose wire is counted with it.
    set wire 0
    foreach link_net $nets {
        set routed [$link_net getWire]
        if {$routed ne "NULL"} {
            incr wire [$routed getLength]
        }
    }

    # The hold check takes the capture clock late and gives back the pessimism of the clock path that both
    # flops share, so the skew that it sees is taken from the check rather than from the two early arrivals.
    set check [lindex [find_timing_paths -path_delay min -to [get_pins "[$inst getName]/SI"]] 0]
    if {$check eq ""} {
        error "scan_link_trace: no hold check at [$inst getName]/SI"
    }
    set slack [get_property $check slack]
    set hold_skew [expr {([$check target_clk_delay] + [$check crpr]) * 1e12 - $launch_arrival}]

    set difference [expr {$capture_arrival - $launch_arrival}]
    set wire_length [expr {$wire / double($units)}]
    puts $output [join [list [$inst getName] [$source getName] [[$inst getMaster] getName] $master \
        $capture_bank $launch_bank $capture_leaf $launch_leaf $capture_arrival $launch_arrival \
        [format %.3f $difference] [format %.3f $hold_skew] [format %.3f $launch_delay] $buffers $inverters \
        [format %.3f $distance] [format %.3f $wire_length] [format %.3f $slack]] "\t"]
    incr links
}

# REPORT
# The trailer holds the counts of links not written. A file without it was cut short.
puts $output "# not written\tports $ports\tlatches $latches\tothers $others"
close $output
puts "Scan link trace: $links links written to $::env(TRACE_OUT)"
puts "Scan link trace: $ports from scan_in ports, $latches from lockup latches, $others from other cells"
if {$links == 0 || $others > 0} {
    error "scan_link_trace: [expr {$links ? "$others links start at other cells" : "no scan link was traced"}]"
}
