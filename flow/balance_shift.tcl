# DESIGN
# The tree in shift mode at the slow corner, where every flop runs on scan_clk.
foreach library $::env(BALANCE_LIBS) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(BALANCE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]

# SINKS BEHIND A GATE
# The clock pins that a controller's scan gate reaches, through its OR, the tree buffers
# and the clock gates below it.
proc clock_sinks {net} {
    set sinks {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|ICG|OR2)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {[llength $pin] == 1} {
                    lappend sinks $pin
                }
            }
        }
    }
    return $sinks
}

proc mean_arrival {sinks} {
    set total 0.0
    foreach pin $sinks {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $sinks]}]
}

# BALANCE
# Each controller's scan branch gets buffers ahead of its scan gate until its flops are
# clocked, on average, within 10 ps of the latest controller's.
set gates {}
foreach name $::env(BALANCE_GATES) {
    set gate [$block findInst $name]
    lappend gates $gate [clock_sinks [[$gate findITerm GCLK] getNet]]
}
set target 0.0
foreach {gate sinks} $gates {
    set target [expr {max($target, [mean_arrival $sinks])}]
}
set buffer_master [$db findMaster BUFx4_ASAP7_75t_SL]
foreach {gate sinks} $gates {
    set added 0
    while {[mean_arrival $sinks] < $target - 10.0 && $added < 40} {
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        set name [string map {/ _ . _} [$gate getName]]
        set buffer [odb::dbInst_create $block $buffer_master "clkbuf_shift_${name}_$added"]
        set delayed [odb::dbNet_create $block "clknet_shift_${name}_$added"]
        $delayed setSigType CLOCK
        $clock_pin disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $clock_pin connect $delayed
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        incr added
    }
    puts [format "Shift balance: %s mean arrival %.1f ps against %.1f, %d buffers" \
        [$gate getName] [mean_arrival $sinks] $target $added]
}

# SHIFT HOLD
# The flow's constraints hold scan_in constant, so the chain heads get no hold repair from them.
# Here they are timed from the tester on scan_clk, and repaired with the flow's margin.
set_dont_use $::env(BALANCE_DONT_USE)
repair_timing -hold -hold_margin $::env(BALANCE_HOLD_MARGIN)

global_connect
detailed_placement
write_db $::env(RESULTS_DIR)/4_cts.odb
