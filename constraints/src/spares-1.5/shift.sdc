
# SPARE FLOPS
# In shift mode scan_en opens every spare gate through its test enable, whatever the tied-low enable, so the
# enable is taken as open and the spare flops are timed with their chains. The gates of spare_51 and spare_62
# are enabled from their tie-high cells in release 1.5 and need no case.
set spare_enables {}
foreach pin [get_pins -quiet spare_*_gate/ENA] {
    if {![regexp {^spare_(51|62)_} [get_full_name $pin]]} {
        lappend spare_enables $pin
    }
}
if {[llength $spare_enables]} {
    set_case_analysis 1 $spare_enables
}
