# FREE SPANS
# Each side loses the span of the macros that touch it, so that no pin lands in front of one.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo 2.0
set west_top [expr {[$core yMax] / double($units)}]
set east_top $west_top
set south_spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
        set west_top [expr {min($west_top, [$box yMin] / double($units) - $halo)}]
    }
    if {[$box xMax] == [$core xMax]} {
        set east_top [expr {min($east_top, [$box yMin] / double($units) - $halo)}]
    }
    if {[$box yMin] == [$core yMin]} {
        lappend south_spans [list [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}]]
    }
}
set south_spans [lsort -real -index 0 $south_spans]
set bottom [expr {[$core yMin] / double($units)}]
set left [expr {[$core xMin] / double($units)}]
set right [expr {[$core xMax] / double($units)}]
set middle [expr {($left + $right) / 2.0}]
lassign [lindex $south_spans 0] west_tap_left west_tap_right
lassign [lindex $south_spans end] east_tap_left east_tap_right

# WEST
# clk_obs enters level with its controller, so that its trunk runs straight east.
set controller [lindex [[$block findRegion u_clock_ctrl_u_occ_obs] getBoundaries] 0]
set controller_y [expr {([$controller yMin] + [$controller yMax]) / 2.0 / $units}]
set_io_pin_constraint -pin_names [get_ports clk_obs] \
    -region [format "left:%.2f-%.2f" [expr {$controller_y - 2.0}] [expr {$controller_y + 2.0}]]
set_io_pin_constraint -pin_names [get_ports {rst_obs_n obs_* ref_*}] \
    -region [format "left:%.2f-%.2f" $bottom $west_top]

# EAST
set_io_pin_constraint -pin_names [get_ports eq_*] \
    -region [format "right:%.2f-%.2f" $bottom $east_top]

# NORTH
set_io_pin_constraint -pin_names [get_ports clk_kal] \
    -region [format "top:%.2f-%.2f" [expr {$middle - 2.0}] [expr {$middle + 2.0}]]

# SOUTH
# scan_clk enters between the tap SRAMs, so that its branches to the three controllers
# are about equal. The other test pins take the south-west and APB the south-east.
set_io_pin_constraint -pin_names [get_ports scan_clk] \
    -region [format "bottom:%.2f-%.2f" [expr {$middle - 2.0}] [expr {$middle + 2.0}]]
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode test_occ_sel scan_in* scan_out*}] \
    -region [format "bottom:%.2f-%.2f" $left [expr {$west_tap_left - $halo}]]
set_io_pin_constraint -pin_names [get_ports {pclk rst_apb_n rst_kal_n apb_* irq}] \
    -region [format "bottom:%.2f-%.2f" [expr {$east_tap_right + $halo}] $right]
