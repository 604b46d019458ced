# CORE
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
set core_middle [expr {($core_left + $core_right) / 2.0}]

# MACROS BY KIND
# Instances are sorted by name, so bank 0 comes before bank 1 and state A before B.
set capture {}
set taps {}
set states {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    switch [[$inst getMaster] getName] {
        fakeram7_128x64 {lappend capture $inst}
        fakeram7_64x256 {lappend taps $inst}
        fakeram_256x64 {lappend states $inst}
    }
}
if {[llength $capture] != 4 || [llength $taps] != 2 || [llength $states] != 2} {
    error "expected 4 capture, 2 tap and 2 state SRAMs, found [llength $capture], [llength $taps], [llength $states]"
}
set channel 10.0

# CAPTURE SRAMS
# Two columns in the north-west corner, one bank in each, with pins facing east towards the
# Kalman engine. The west column is flush with the west edge and its pins face the channel.
# The two halves of a bank stand 2.16 um apart, because a pin at the corner where they abut
# was hemmed in by the other half's obstruction and left a spacing fault on M4.
set width 16.72
set height 21.6
set stack_gap 2.16
foreach inst $capture column {0 0 1 1} row {0 1 0 1} {
    set x [expr {$core_left + $column * ($width + $channel)}]
    set y [expr {$core_top - ($row + 1) * $height - $row * $stack_gap}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
}

# STATE SRAMS
# Side by side in the north-east corner, pins facing west towards the Kalman engine.
set width 16.72
set height 42.0
foreach inst $states column {1 0} {
    set x [expr {$core_right - ($column + 1) * $width - $column * $channel}]
    set y [expr {$core_top - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# TAP SRAMS
# Flush with the south edge under the middle of the FIR, pins facing each other across
# the tap manager.
set width 33.25
set height 46.8
set gap 24.0
set west_tap [lindex $taps 0]
set east_tap [lindex $taps 1]
place_macro -macro_name [$west_tap getName] \
    -location [list [expr {$core_middle - $gap / 2.0 - $width}] $core_bottom] -orientation MY
place_macro -macro_name [$east_tap getName] \
    -location [list [expr {$core_middle + $gap / 2.0}] $core_bottom] -orientation R0

# LOCK
foreach inst [concat $capture $states $taps] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %-40s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
