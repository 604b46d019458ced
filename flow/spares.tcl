# CORE, ROWS AND MACROS
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set ::units $units
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set halo_x [expr {round($::env(SPARE_HALO_X_UM) * $units)}]
set halo_y [expr {round($::env(SPARE_HALO_Y_UM) * $units)}]
set pitch [expr {double($::env(SPARE_PITCH_UM)) * $units}]
set merge [expr {double($::env(SPARE_MERGE_UM)) * $units}]

set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
}

proc blocking_box {x y} {
    foreach box $::macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return $box
        }
    }
    return ""
}

proc strictly_blocked {x y} {
    foreach box $::macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

proc distance {x1 y1 x2 y2} {
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# GRID
# A point on a macro or its halo moves to the nearest side or corner of that box that is in the
# core and on no other macro, so that the cells beside macros are as near a cluster as the rest.
# It is dropped only where a kept cluster already stands closer than the merge distance.
set columns [expr {max(1, round($core_width / $pitch))}]
set rows [expr {max(1, round($core_height / $pitch))}]
set step_x [expr {double($core_width) / $columns}]
set step_y [expr {double($core_height) / $rows}]
set anchors {}
set moved {}
set blocked_points [dict create]
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {round($core_left + ($i + 0.5) * $step_x)}]
        set y [expr {round($core_bottom + ($j + 0.5) * $step_y)}]
        set box [blocking_box $x $y]
        if {$box eq ""} {
            lappend anchors [list $x $y $i $j]
            continue
        }
        dict set blocked_points "$i $j" 1
        lassign $box x1 y1 x2 y2
        set best ""
        foreach candidate [list [list $x1 $y] [list $x2 $y] [list $x $y1] [list $x $y2] \
                [list $x1 $y1] [list $x2 $y1] [list $x1 $y2] [list $x2 $y2]] {
            lassign $candidate cx cy
            if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} {
                continue
            }
            if {[strictly_blocked $cx $cy]} {
                continue
            }
            set span [distance $x $y $cx $cy]
            if {$best eq "" || $span < [lindex $best 0]} {
                set best [list $span $cx $cy]
            }
        }
        if {$best ne ""} {
            lappend moved [list [lindex $best 1] [lindex $best 2] $i $j]
        }
    }
}
set dropped 0
foreach point $moved {
    lassign $point x y
    set near 0
    foreach anchor $anchors {
        if {[distance $x $y [lindex $anchor 0] [lindex $anchor 1]] < $merge} {
            set near 1
            break
        }
    }
    if {$near} {
        incr dropped
    } else {
        lappend anchors $point
    }
}
puts [format "Spares: grid of %d x %d points at %.2f x %.2f um, %d moved off macros, %d of them dropped" \
    $columns $rows [expr {$step_x / $units}] [expr {$step_y / $units}] [llength $moved] $dropped]

# FREE SITES
# Spares take legal sites clear of the taps, the other fixed cells and the controllers' regions.
# Cells of the global placement still overlap and are legalized around the fixed spares.
set ::row_list {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::row_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$row getSpacing]]
}
set ::occupied [dict create]
proc occupy {x1 y1 x2 y2} {
    dict lappend ::occupied $y1 [list $x1 $x2]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        foreach row $::row_list {
            lassign $row rx1 ry1 rx2 ry2
            if {$ry1 < [$box yMax] && $ry2 > [$box yMin]} {
                occupy [$box xMin] $ry1 [$box xMax] $ry2
            }
        }
    }
}

# The free site of a row nearest to a point, for a cell of the given width, or "" if none.
proc nearest_in_row {row width x} {
    lassign $row rx1 ry1 rx2 ry2 orient site
    set taken [lsort -integer -index 0 [expr {[dict exists $::occupied $ry1] ? [dict get $::occupied $ry1] : {}}]]
    set best ""
    set start $rx1
    foreach interval [concat $taken [list [list $rx2 $rx2]]] {
        lassign $interval a b
        set end [expr {min($a, $rx2)}]
        if {$end - $start >= $width} {
            set left [expr {$x - $width / 2}]
            set left [expr {max($start, min($end - $width, $left))}]
            set left [expr {$rx1 + int(ceil(double($left - $rx1) / $site)) * $site}]
            if {$left + $width <= $end} {
                set span [expr {abs($left + $width / 2 - $x)}]
                if {$best eq "" || $span < [lindex $best 0]} {
                    set best [list $span $left]
                }
            }
        }
        set start [expr {max($start, $b)}]
    }
    return $best
}

# Places an instance at the free site nearest to the point and fixes it there.
proc place_spare {inst x y} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set best ""
    foreach row $::row_list {
        lassign $row rx1 ry1 rx2 ry2 orient
        set dy [expr {abs($ry1 + $height / 2 - $y)}]
        if {$dy > 4 * $height || $rx2 < $x - 10 * $::units || $rx1 > $x + 10 * $::units} {
            continue
        }
        set found [nearest_in_row $row $width $x]
        if {$found eq ""} {
            continue
        }
        set span [expr {[lindex $found 0] + $dy}]
        if {$best eq "" || $span < [lindex $best 0]} {
            set best [list $span [lindex $found 1] $ry1 $orient]
        }
    }
    if {$best eq ""} {
        error "Spares: no free site near [expr {$x / $::units}] [expr {$y / $::units}] um for [$inst getName]"
    }
    lassign $best span left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    occupy $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]
}

# CLOCK DOMAINS
# Each cluster takes the domain of most of the 16 scan flops nearest to it, and its clock gate
# hangs on the net at the root of that domain, found from a flop of the domain through the clock
# gates above it.
set domain_of [dict create]
foreach clock $::env(SCAN_CLOCKS) {
    foreach register [all_registers -clock [get_clocks $clock] -cells] {
        set name [[sta::sta_to_db_inst $register] getName]
        if {![dict exists $domain_of $name]} {
            dict set domain_of $name $clock
        }
    }
}
set ::flops {}
set roots [dict create]
set scan_enable ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDF* [[$inst getMaster] getName]] || ![dict exists $domain_of $name]} {
        continue
    }
    lassign [$inst getLocation] x y
    set domain [dict get $domain_of $name]
    lappend ::flops [list $x $y $domain]
    if {$scan_enable eq ""} {
        set scan_enable [[$inst findITerm SE] getNet]
    }
    if {![dict exists $roots $domain]} {
        set net [[$inst findITerm CLK] getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set net [[[$driver getInst] findITerm CLK] getNet]
        }
        dict set roots $domain $net
    }
}

proc domain_votes {x y} {
    set spans {}
    foreach flop $::flops {
        lassign $flop fx fy domain
        lappend spans [list [distance $x $y $fx $fy] $domain]
    }
    set votes [dict create]
    foreach entry [lrange [lsort -integer -index 0 $spans] 0 15] {
        dict incr votes [lindex $entry 1]
    }
    return $votes
}

set cluster_domains {}
foreach anchor $anchors {
    set votes [domain_votes {*}[lrange $anchor 0 1]]
    set best ""
    dict for {domain count} $votes {
        if {$best eq "" || $count > [dict get $votes $best]} {
            set best $domain
        }
    }
    lappend cluster_domains $best
}

# A domain whose region holds fewer than two of the grid's clusters, such as pclk's APB corner, gets one
# more cluster at each of its flops that has the most of its domain among its 16 nearest, at least 10 um
# from the domain's other clusters, until it has two.
foreach domain $::env(SCAN_CLOCKS) {
    set have [lsearch -all -exact $cluster_domains $domain]
    set points [lmap index $have {lrange [lindex $anchors $index] 0 1}]
    set candidates {}
    foreach flop $::flops {
        lassign $flop x y owner
        if {$owner eq $domain} {
            set votes [domain_votes $x $y]
            lappend candidates [list [dict get $votes $domain] $x $y]
        }
    }
    foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
        if {[llength $points] >= 2} {
            break
        }
        lassign $candidate count x y
        set near 0
        foreach point $points {
            set near [expr {$near || [distance $x $y {*}$point] < $merge}]
        }
        if {!$near && 2 * $count > 16} {
            lappend anchors [list $x $y]
            lappend cluster_domains $domain
            lappend points [list $x $y]
        }
    }
}

# FULL CLUSTERS
# The cells nearest to the grid point are the gates that the FIR clusters also hold. The
# combinational spares take their inputs from the cluster's tie cells and leave their outputs
# open. The clock gate is enabled by scan_en alone, so the two flops shift with their chain and
# hold still in functional and capture modes.
set full_cells {
    inv_0 INVx2 {A low} inv_1 INVx2 {A low} nand_0 NAND2x1 {A low B low} nor_0 NOR2x1 {A high B high}
    xor XOR2x1 {A low B low} buffer BUFx2 {A low} tie_low TIELOx1 {} nand_1 NAND2x1 {A low B low}
    nor_1 NOR2x1 {A high B high} aoi AOI22x1 {A1 high A2 high B1 high B2 high}
    oai OAI22x1 {A1 high A2 high B1 high B2 high} hold HB1xp67 {A low} tie_high TIEHIx1 {}
    gate ICGx2 {ENA low} flop_0 SDFHx1 {D low} flop_1 SDFHx1 {D low}
}

set spare_cells 0
set spare_area 0
foreach anchor $anchors domain $cluster_domains id [lsearch -all $anchors *] {
    lassign $anchor x y
    set nets [dict create low [odb::dbNet_create $block spare_${id}_low] high [odb::dbNet_create $block spare_${id}_high]]
    set made [dict create]
    foreach {role kind pins} $full_cells {
        set inst [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_R] spare_${id}_$role]
        place_spare $inst $x $y
        dict set made $role $inst
        foreach {pin level} $pins {
            [$inst findITerm $pin] connect [dict get $nets $level]
        }
        incr spare_cells
        incr spare_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    [[dict get $made tie_low] findITerm L] connect [dict get $nets low]
    [[dict get $made tie_high] findITerm H] connect [dict get $nets high]
    set gate [dict get $made gate]
    [$gate findITerm CLK] connect [dict get $roots $domain]
    [$gate findITerm SE] connect $scan_enable
    set clock [odb::dbNet_create $block spare_${id}_clock]
    $clock setSigType CLOCK
    [$gate findITerm GCLK] connect $clock
    foreach role {flop_0 flop_1} {
        set flop [dict get $made $role]
        [$flop findITerm CLK] connect $clock
        [$flop findITerm SE] connect $scan_enable
    }
    dict for {role inst} $made {
        if {$role ni {gate flop_0 flop_1}} {
            $inst setDoNotTouch 1
        }
    }
    dict for {level net} $nets {
        $net setDoNotTouch 1
    }
}

# FIR LOGIC CLUSTERS
# A square of the grid belongs to the FIR where at least 30% of its registers are the FIR's. Each
# pair of neighbouring full clusters with a FIR square on either side gets an SLVT logic cluster
# halfway between them, so that a metal-only change in the FIR finds a fast gate close by.
set ::registers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set i [expr {min($columns - 1, max(0, int(($x - $core_left) / $step_x)))}]
    set j [expr {min($rows - 1, max(0, int(($y - $core_bottom) / $step_y)))}]
    dict incr ::registers "$i $j total"
    if {[string match u_wl_fir.* [$inst getName]]} {
        dict incr ::registers "$i $j fir"
    }
}
proc fir_square {i j} {
    set total "$i $j total"
    set fir "$i $j fir"
    expr {[dict exists $::registers $total] && [dict exists $::registers $fir] &&
        [dict get $::registers $fir] >= 0.3 * [dict get $::registers $total]}
}

set ::logic_cells {
    inv_0 INVx2 {A low} nand NAND2x1 {A low B low} xor XOR2x1 {A low B low}
    tie_low TIELOx1 {} inv_1 INVx2 {A low} nor NOR2x1 {A low B low} buffer BUFx2 {A low}
}
set ::spare_cells $spare_cells
set ::spare_area $spare_area
set ::logic_points {}

proc logic_cluster {x y} {
    set id [llength $::logic_points]
    set low [odb::dbNet_create $::block spare_fir_${id}_low]
    foreach {role kind pins} $::logic_cells {
        set inst [odb::dbInst_create $::block [[ord::get_db] findMaster ${kind}_ASAP7_75t_SL] spare_fir_${id}_$role]
        place_spare $inst $x $y
        foreach {pin level} $pins {
            [$inst findITerm $pin] connect $low
        }
        if {$role eq "tie_low"} {
            [$inst findITerm L] connect $low
        }
        $inst setDoNotTouch 1
        incr ::spare_cells
        incr ::spare_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    $low setDoNotTouch 1
    lappend ::logic_points [list $x $y]
}

set ::block $block
set fir_squares 0
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        incr fir_squares [fir_square $i $j]
        foreach {di dj} {1 0 0 1} {
            set ni [expr {$i + $di}]
            set nj [expr {$j + $dj}]
            if {$ni >= $columns || $nj >= $rows || [dict exists $blocked_points "$i $j"] || [dict exists $blocked_points "$ni $nj"]} {
                continue
            }
            if {![fir_square $i $j] && ![fir_square $ni $nj]} {
                continue
            }
            set x [expr {round($core_left + ($i + 0.5 + $di / 2.0) * $step_x)}]
            set y [expr {round($core_bottom + ($j + 0.5 + $dj / 2.0) * $step_y)}]
            if {[blocking_box $x $y] eq ""} {
                logic_cluster $x $y
            }
        }
    }
}
set midpoints [llength $::logic_points]

# FIR COVER
# Beside macros and along the core's edges a FIR register can still be far from every cluster. Where one
# stands more than SPARE_FIR_COVER_UM from all of them, a logic cluster goes next to it.
set cover [expr {double($::env(SPARE_FIR_COVER_UM)) * $units}]
set fir_registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match u_wl_fir.* [$inst getName]]} {
        set box [$inst getBBox]
        lappend fir_registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
foreach register [lsort -integer -index 1 [lsort -integer -index 0 $fir_registers]] {
    lassign $register x y
    set near 0
    foreach point [concat $anchors $::logic_points] {
        if {[distance $x $y [lindex $point 0] [lindex $point 1]] <= $cover} {
            set near 1
            break
        }
    }
    if {!$near} {
        logic_cluster $x $y
    }
}
set logic_clusters [llength $::logic_points]
set spare_cells $::spare_cells
set spare_area $::spare_area

# REPORT
set per_domain {}
foreach domain $::env(SCAN_CLOCKS) {
    lappend per_domain "$domain [llength [lsearch -all -exact $cluster_domains $domain]]"
}
global_connect
puts [format "Spares: %d full clusters (%s), %d FIR logic clusters (%d between clusters of %d FIR squares, %d beside FIR registers), %d cells, %.1f um2" \
    [llength $anchors] [join $per_domain {, }] $logic_clusters $midpoints $fir_squares [expr {$logic_clusters - $midpoints}] $spare_cells \
    [expr {double($spare_area) / $units / $units}]]
