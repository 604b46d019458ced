# BLOCK
# The routed netlist with its extracted wires, in one mode at one corner.
foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
}
read_verilog $::env(TIMING_NETLIST)
link_design orxeq
read_spef $::env(TIMING_SPEF)

# CONSTRAINTS
# The hand-off constraints stand alone. The mode's own constraints need the sign-off helper, a built tree and
# the wires read again after them, as sign-off reads them.
set ::orxeq_corner $::env(TIMING_CORNER)
set ::clock_tree_built 1
uplevel #0 [list source $::env(TIMING_SDC)]
if {$::env(TIMING_HELPER)} {
    read_spef $::env(TIMING_SPEF)
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SLACK
source [file join [file dirname [info script]] port_groups.tcl]
set out [open $::env(TIMING_OUT) w]
puts $out [format "worst setup %.3f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $out [format "worst hold %.3f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
foreach {group direction patterns} $port_groups {
    set ports [get_ports -quiet $patterns]
    puts $out "group $group setup [group_slack $ports max $direction] hold [group_slack $ports min $direction]"
}
close $out
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
