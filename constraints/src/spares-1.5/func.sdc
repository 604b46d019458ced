
# SPARE FLOPS
# A spare flop is clocked only in shift mode, since its gate's enable is tied low and scan_en is low here, so
# its output holds still and the scan input after it has no path. Release 1.5 enables the gates of the pclk
# clusters spare_51 and spare_62 and makes three of their flops registers (IRQ_ENABLE[4] in spare_51_flop_0,
# IRQ_STATUS[4] in spare_62_flop_0 and the last DOMAIN_STATUS value in spare_62_flop_1), which are timed like
# any pclk register. spare_51_flop_1 loads its tied-low D at every pclk edge, so its output is 1.
set spare_outputs {}
foreach pin [get_pins -quiet spare_*_flop_*/QN] {
    if {![regexp {^spare_(51|62)_} [get_full_name $pin]]} {
        lappend spare_outputs $pin
    }
}
if {[llength $spare_outputs]} {
    set_case_analysis 0 $spare_outputs
}
set free_outputs [get_pins -quiet spare_51_flop_1/QN]
if {[llength $free_outputs]} {
    set_case_analysis 1 $free_outputs
}
