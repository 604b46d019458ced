# MEASURED AREA
# Flops that the scan script will swap count at the area of their scan twin.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        set excluded [expr {$excluded || [string match $pattern [$inst getName]]}]
    }
    if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive vt] && !$excluded} {
        set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The outline is fixed at RTL freeze. The measured area only gives the starting utilization,
# which is printed against the target so that a grown netlist shows at the floorplan.
set die_width $::env(DIE_WIDTH_UM)
set die_height $::env(DIE_HEIGHT_UM)
set margin $::env(CORE_MARGIN_UM)
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1), utilization %.1f%% against %.0f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100.0 * $::env(UTILIZATION_TARGET)}]]
