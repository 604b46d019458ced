# DESIGN
# One mode at one corner, so that no other corner's latency leaks in.
foreach library $::env(CLOCK_LIBS) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# INSERTION AND SKEW PER DOMAIN
# Insertion counts from the clock port to each register's clock pin, controller included.
# The controllers' own flops and the pclk mux run on the ungated clocks, share no data path
# with the domain's flops, and are left out of the figures.
set report [open $::env(CLOCK_REPORT) a]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set arrivals {}
    set left_out 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set name [get_full_name $pin]
        set excluded 0
        foreach pattern $::env(SCAN_EXCLUDE) {
            set excluded [expr {$excluded || [string match $pattern $name]}]
        }
        if {$excluded} {
            incr left_out
            continue
        }
        # Case analysis may stop this clock short of the pin.
        if {$clock ni [lmap object [get_property $pin clocks] {get_name $object}]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals] == 0} {
        puts $report [format "%-8s %-5s %-9s %7d %8s %8s %8s %8d" $::env(CLOCK_MODE) $::env(CLOCK_CORNER) $clock 0 - - - $left_out]
        continue
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%-8s %-5s %-9s %7d %8.1f %8.1f %8.1f %8d" $::env(CLOCK_MODE) $::env(CLOCK_CORNER) $clock \
        [llength $arrivals] $earliest $latest [expr {$latest - $earliest}] $left_out]
}
close $report
