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
# The die is 1.4 times as wide as tall, and the core inside an even margin holds the
# cells and macros at the target utilization. The core height snaps to 2.16 um, a whole
# number of rows and of M4 tracks, so that macros flush with the north edge keep their
# pins on track. The width then follows the aspect ratio.
set site_width 0.054
set height_step 2.16
set margin $::env(CORE_MARGIN_UM)
set aspect $::env(OUTLINE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $::env(UTILIZATION_TARGET)}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set core_height [expr {round(($die_height - 2.0 * $margin) / $height_step) * $height_step}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_width [expr {round(($aspect * $die_height - 2.0 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1), utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
