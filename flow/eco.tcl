# DESIGN
# The routed and filled design in one mode, with the constraints of the built tree and the
# extracted wires at both corners. ECO_REPAIR names what the pass may repair.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_INPUT).spef
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set output $::env(ECO_OUTPUT)
set mode [file rootname [file tail $::env(ECO_SDC)]]

# RELEASE LIMITS
# A release may bound slew below the kit's tables, as sign-off does, and repair setup and hold wherever they
# are under a positive figure rather than only where they fail.
if {[info exists ::env(ECO_MAX_SLEW)]} {
    set_max_transition $::env(ECO_MAX_SLEW) [current_design]
}
set hold_trigger [expr {[info exists ::env(ECO_HOLD_TRIGGER)] ? $::env(ECO_HOLD_TRIGGER) : 0}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]

# VIOLATIONS
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
# The timer gives a net held by case analysis no slew, while sign-off checks every net. A release may
# name such ports: where this mode's constraints hold one, its case is lifted while slew and load are
# counted and repaired, and then set again to the mode's own value.
set port_cases [dict create]
if {[info exists ::env(ECO_CONSTANT_PORTS)]} {
    set stream [open $::env(ECO_SDC)]
    foreach line [split [read $stream] \n] {
        if {[regexp {^set_case_analysis ([01]) \[get_ports (\S+)\]$} $line -> value port]
                && $port in $::env(ECO_CONSTANT_PORTS)} {
            dict set port_cases $port $value
        }
    }
    close $stream
}

proc lift_port_cases {lift} {
    dict for {port value} $::port_cases {
        if {$lift} {
            unset_case_analysis [get_ports $port]
        } else {
            set_case_analysis $value [get_ports $port]
        }
    }
}

lift_port_cases 1
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
lift_port_cases 0
puts [format "ECO %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $mode $setup $hold $slews $loads]
set repair_setup [expr {"setup" in $::env(ECO_REPAIR) && $setup < $setup_margin}]
set repair_hold [expr {"hold" in $::env(ECO_REPAIR) && $hold < $hold_trigger}]
set repair_rules [expr {$slews > 0 || $loads > 0}]
if {!$repair_setup && !$repair_hold && !$repair_rules} {
    puts "ECO $mode: nothing to repair, the design is passed on unchanged"
    file copy -force $::env(ECO_INPUT).odb $output.odb
    file copy -force $::env(ECO_INPUT).spef $output.spef
    write_sdc -no_timestamp $output.sdc
    exit
}

# CELLS BEFORE
# Every cell's master and place are kept, so that the nets of new, resized and moved cells can
# be found after the repair.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Fillers make way for new buffers, and the incremental global route follows every change.
remove_fillers
global_route -start_incremental
if {$repair_rules} {
    lift_port_cases 1
    repair_design
    lift_port_cases 0
}
if {$repair_setup && $setup_margin > 0} {
    repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
} elseif {$repair_setup} {
    repair_timing -setup -repair_tns 100
}
if {$repair_hold} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
detailed_placement
check_placement

# CHANGED NETS
# The wires of every net on a new, resized or moved cell are taken up and routed again.
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO $mode: [dict size $changed] nets to route again"
global_route -end_incremental

# DETAILED ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_${mode}_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
# The database is written before the extraction, which drops the router's patches.
write_db $output.odb
write_sdc -no_timestamp $output.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output.spef
