# DESIGN
# One mode at one corner, with wires extracted once routed and estimated from the placement
# before. Once the tree is built, the constraints propagate the clocks.
foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set ::clock_tree_built [expr {$::env(STAGE) ne "3_place"}]
read_sdc $::env(TIMING_SDC)
if {[info exists ::env(TIMING_SPEF)]} {
    read_spef $::env(TIMING_SPEF)
} else {
    source [file join [file dirname [info script]] placed_wires.tcl]
}

# SLACK PER CLOCK
set report [open $::env(TIMING_REPORT) w]
puts $report [format "%-10s %10s %10s %10s" clock setup_ns tns_ns hold_ns]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set setup [find_timing_paths -path_group $clock -path_delay max -sort_by_slack -group_path_count 1]
    set hold [find_timing_paths -path_group $clock -path_delay min -sort_by_slack -group_path_count 1]
    set tns 0.0
    foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $report [format "%-10s %10.3f %10.3f %10.3f" $clock \
        [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] / 1000.0 : 0.0}] [expr {$tns / 1000.0}] \
        [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] / 1000.0 : 0.0}]]
}

# Every path group together, the bounded crossings and the recovery checks included.
puts $report [format "%-10s %10.3f %10.3f %10.3f" all [expr {[sta::worst_slack -max] / 1000.0}] \
    [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}] [expr {[sta::worst_slack -min] / 1000.0}]]
puts $report [format "violations: %d slew, %d capacitance, %d fanout" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
close $report

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $::env(TIMING_PATHS)
