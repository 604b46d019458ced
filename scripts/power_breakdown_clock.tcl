# Flop power with the data side held still, so that what is left is the clock pin's own share.
# Inputs are the sign-off's power inputs: BREAKDOWN_LIBS, BREAKDOWN_ODB, BREAKDOWN_SPEF,
# BREAKDOWN_PORTS_SDC, BREAKDOWN_ACTIVITY. The table goes to BREAKDOWN_OUT.
foreach name {BREAKDOWN_LIBS BREAKDOWN_ODB BREAKDOWN_SPEF BREAKDOWN_PORTS_SDC BREAKDOWN_ACTIVITY BREAKDOWN_OUT} {
    if {![info exists ::env($name)]} {
        puts "Error: $name is not set"
        exit 1
    }
}

# LOAD
foreach lib $::env(BREAKDOWN_LIBS) { read_liberty $lib }
read_db $::env(BREAKDOWN_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(BREAKDOWN_SPEF)] 1]
read_spef $::env(BREAKDOWN_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(BREAKDOWN_PORTS_SDC)
namespace eval ::so {}
source $::env(BREAKDOWN_ACTIVITY)

# FLOPS
set flops {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[string match SDF* $cell] || [string match DFF* $cell] || [string match DLL* $cell]} {
        lappend flops $inst
    }
}
puts "FLOPS [llength $flops]"

set table [open $::env(BREAKDOWN_OUT) w]
puts $table "instance\tcell\tstate\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst $flops {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] workload \
        {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}

# DATA STILL
# Every pin but the clock is set to no toggles. Its duty stays as it was, because the
# state-dependent leakage and power tables would otherwise see a different state.
# The duties are all read before the first pin is set, because every set makes the next read
# propagate activity over the whole design again.
set held {}
foreach inst $flops {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[lindex [split [get_full_name $pin] /] end] eq "CLK"} continue
        lappend held $pin [lindex [get_property $pin activity] 1]
    }
}
set still 0
foreach {pin duty} $held {
    sta::set_power_pin_activity $pin 0 $duty
    incr still
}
puts "STILL PINS $still"
foreach inst $flops {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] still \
        {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "BREAKDOWN CLOCK FINISHED"
