# CELLS PER UNIT
# Cells are counted by the unit instance that holds them, with buffers and ties apart,
# as the logic count leaves them out, and inverters shown on their own.
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef $::env(PLATFORM_DIR)/lef/fakeram*.lef] {
    read_lef $lef
}
read_verilog $::env(COUNT_NETLIST)
link_design orxeq

set counts [dict create]
set totals {0 0 0 0}
foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    set path [$inst getName]
    set unit [expr {[string first / $path] > 0 ? [lindex [split $path /] 0] : "top"}]
    if {![dict exists $counts $unit]} {
        dict set counts $unit {0 0 0 0}
    }
    set kind [expr {[string match fakeram* $cell] ? 3 : ([regexp {^(BUF|HB|TIE)} $cell] ? 2 : ([string match INV* $cell] ? 1 : 0))}]
    dict set counts $unit [lreplace [dict get $counts $unit] $kind $kind [expr {[lindex [dict get $counts $unit] $kind] + 1}]]
    lset totals $kind [expr {[lindex $totals $kind] + 1}]
}
set report [open $::env(COUNT_OUT) w]
puts $report [format "%-20s %10s %10s %10s %8s" unit logic inverters buffers macros]
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-20s %10d %10d %10d %8d" $unit {*}[dict get $counts $unit]]
}
puts $report [format "%-20s %10d %10d %10d %8d" total {*}$totals]
close $report
