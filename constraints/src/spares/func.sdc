
# SPARE FLOPS
# A spare flop is clocked only in shift mode, since its gate's enable is tied low and scan_en is low here, so
# its output holds still and the scan input after it has no path.
set spare_outputs [get_pins -quiet spare_*_flop_*/QN]
if {[llength $spare_outputs]} {
    set_case_analysis 0 $spare_outputs
}
