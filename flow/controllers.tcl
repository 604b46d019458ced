# CLOCK CONTROLLERS
# Each controller is held in a small region where the clock plan puts it: the clk_obs
# controller at the middle of the FIR band, the clk_kal controller at the south edge of the
# Kalman band, and the pclk mux in the south-east beside the APB logic. scan_clk, entering
# at the middle of the south edge, then reaches all three on branches of similar length.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set kalman_edge [expr {[$core yMax] - 46 * $units}]
set fir_middle [expr {([$core yMin] + $kalman_edge) / 2 + 4 * $units}]
set width [expr {8 * $units}]
set height [expr {4 * $units}]
set controllers [list \
    u_clock_ctrl.u_occ_obs $middle_x $fir_middle \
    u_clock_ctrl.u_occ_kal $middle_x $kalman_edge \
    u_clock_ctrl.u_pclk_mux [expr {[$core xMax] - 30 * $units}] [expr {[$core yMin] + 12 * $units}]]
foreach {prefix x y} $controllers {
    set name [string map {. _} $prefix]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {$x - $width / 2}] [expr {$y - $height / 2}] \
        [expr {$x + $width / 2}] [expr {$y + $height / 2}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $prefix.* [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts [format "Controller %s: %d cells at %.1f %.1f um" $prefix $members [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
