
# SPARE FLOPS
# In shift mode scan_en opens every spare gate through its test enable, whatever the tied-low enable, so the
# enable is taken as open and the spare flops are timed with their chains.
set spare_enables [get_pins -quiet spare_*_gate/ENA]
if {[llength $spare_enables]} {
    set_case_analysis 1 $spare_enables
}
