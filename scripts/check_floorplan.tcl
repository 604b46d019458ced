# SETTINGS
# The flow's own settings are read from its configuration, so that the check and the flow agree.
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*:?=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $config

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# DESIGN
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
foreach macro [dict get $settings MACRO_NAMES] {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $units}]
set core_bottom [expr {[$core yMin] / $units}]
set core_right [expr {[$core xMax] / $units}]
set core_top [expr {[$core yMax] / $units}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set stage $::env(CHECK_STAGE)

# OUTLINE
set aspect [expr {[$die dx] / double([$die dy])}]
set target [dict get $settings OUTLINE_ASPECT]
puts [format "outline: %.2f x %.2f um, %.3f:1" [expr {[$die dx] / $units}] [expr {[$die dy] / $units}] $aspect]
if {abs($aspect / $target - 1.0) > 0.005} {
    fail [format "outline is %.3f:1, not %.1f:1 within 0.5%%" $aspect $target]
}

# FIXED OUTLINE
# The die and core are frozen with the RTL, so a DEF of another size fails at any stage.
set die_width [expr {[$die dx] / $units}]
set die_height [expr {[$die dy] / $units}]
set fixed_width [dict get $settings DIE_WIDTH_UM]
set fixed_height [dict get $settings DIE_HEIGHT_UM]
set margin [dict get $settings CORE_MARGIN_UM]
if {abs($die_width - $fixed_width) > 0.001 || abs($die_height - $fixed_height) > 0.001} {
    fail [format "die is %.3f x %.3f um, not the fixed %.3f x %.3f um" $die_width $die_height $fixed_width $fixed_height]
}
if {abs($core_width - ($fixed_width - 2.0 * $margin)) > 0.001 || abs($core_height - ($fixed_height - 2.0 * $margin)) > 0.001} {
    fail [format "core is %.3f x %.3f um, not the fixed die less %.2f um on each side" $core_width $core_height $margin]
}

# UTILIZATION
# At the floorplan the block holds the scan netlist and the macros, without taps.
if {$stage eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match TAPCELL* [$master getName]]} {
            continue
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / ($units * $units)}]
    }
    set utilization [expr {$area / ($core_width * $core_height)}]
    set target [dict get $settings UTILIZATION_TARGET]
    puts [format "utilization: %.1f%% of a %.2f x %.2f um core" [expr {100.0 * $utilization}] $core_width $core_height]
    if {abs($utilization - $target) > 0.01} {
        fail [format "utilization is %.1f%%, not %.0f%% within one point" [expr {100.0 * $utilization}] [expr {100.0 * $target}]]
    }
}

# MACROS
# Each kind has its corner or band, its orientation, and the core edges that it is flush with.
set plan {
    fakeram7_128x64 4 {MY}    {0.0 0.35 0.5 1.0}  {west north}
    fakeram_256x64  2 {R0}    {0.65 1.0 0.5 1.0}  {east north}
    fakeram7_64x256 2 {MY R0} {0.2 0.8 0.0 0.5}   {south}
}
set macros [list]
foreach {master count orientations region edges} $plan {
    set found [list]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
            lappend macros $inst
        }
    }
    if {[llength $found] != $count} {
        fail "$count $master macros expected, [llength $found] found"
    }
    set touched [list]
    foreach inst $found {
        set box [$inst getBBox]
        set left [expr {([$box xMin] / $units - $core_left) / $core_width}]
        set right [expr {([$box xMax] / $units - $core_left) / $core_width}]
        set bottom [expr {([$box yMin] / $units - $core_bottom) / $core_height}]
        set top [expr {([$box yMax] / $units - $core_bottom) / $core_height}]
        lassign $region region_left region_right region_bottom region_top
        puts [format "macro %s %s at %.1f %.1f" [$inst getName] [$inst getOrient] [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]]
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            fail "[$inst getName] is turned to [$inst getOrient]"
        }
        if {$left < $region_left - 0.001 || $right > $region_right + 0.001
            || $bottom < $region_bottom - 0.001 || $top > $region_top + 0.001} {
            fail "[$inst getName] lies outside its planned region"
        }
        if {abs([$box xMin] / $units - $core_left) < 0.01} {lappend touched west}
        if {abs([$box xMax] / $units - $core_right) < 0.01} {lappend touched east}
        if {abs([$box yMin] / $units - $core_bottom) < 0.01} {lappend touched south}
        if {abs([$box yMax] / $units - $core_top) < 0.01} {lappend touched north}
    }
    foreach edge $edges {
        if {$edge ni $touched} {
            fail "no $master is flush with the $edge core edge"
        }
    }
    # Pins face the logic: the tap SRAMs face each other, so the western one is mirrored.
    set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
    foreach inst $by_x orientation [lrange [concat $orientations $orientations $orientations $orientations] 0 [expr {[llength $found] - 1}]] {
        if {$master eq "fakeram7_64x256" && [$inst getOrient] ne $orientation} {
            fail "[$inst getName] is at [$inst getOrient], its pins do not face the other tap SRAM"
        }
        if {$master ne "fakeram7_64x256" && [$inst getOrient] ni $orientations} {
            fail "[$inst getName] is at [$inst getOrient], its pins do not face its logic"
        }
    }
}

# MACRO LEGALITY
# Macros are placed inside the core and apart from each other.
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$macro getName] reaches outside the core"
    }
    if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "[$macro getName] is not placed"
    }
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "[$macro getName] overlaps [$other getName]"
        }
    }
}

# HALOS
# No standard cell may lie within the row halo of a macro.
if {$stage eq "placed"} {
    set halo_x [expr {[dict get $settings MACRO_ROWS_HALO_X] - 0.01}]
    set halo_y [expr {[dict get $settings MACRO_ROWS_HALO_Y] - 0.01}]
    set intruders 0
    foreach macro $macros {
        set box [$macro getBBox]
        set keep_left [expr {[$box xMin] / $units - $halo_x}]
        set keep_right [expr {[$box xMax] / $units + $halo_x}]
        set keep_bottom [expr {[$box yMin] / $units - $halo_y}]
        set keep_top [expr {[$box yMax] / $units + $halo_y}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
                continue
            }
            set cell [$inst getBBox]
            if {[$cell xMax] / $units > $keep_left && [$cell xMin] / $units < $keep_right
                && [$cell yMax] / $units > $keep_bottom && [$cell yMin] / $units < $keep_top} {
                incr intruders
            }
        }
    }
    puts "halos: $intruders cells inside"
    if {$intruders > 0} {
        fail "$intruders cells lie inside macro halos"
    }
}

# PINS
set sides {
    west  {clk_obs rst_obs_n obs_* ref_*}
    east  {eq_*}
    north {clk_kal}
    south {pclk rst_apb_n rst_kal_n apb_* irq scan_clk scan_en test_mode test_occ_sel scan_in* scan_out*}
}
if {$stage eq "placed"} {
    set misplaced 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set expected ""
        foreach {side patterns} $sides {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set expected $side
                }
            }
        }
        set box [$bterm getBBox]
        set side unplaced
        if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
            if {[$box xMin] <= [$die xMin]} {set side west}
            if {[$box xMax] >= [$die xMax]} {set side east}
            if {[$box yMin] <= [$die yMin]} {set side south}
            if {[$box yMax] >= [$die yMax]} {set side north}
        }
        if {$side ne $expected} {
            fail "pin $name is on the $side side, not $expected"
            incr misplaced
        }
    }
    puts "pins: $misplaced on the wrong side"
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI pins, buffers and lockup latches to
# its scan_out port.
proc next_in_chain {net} {
    set visited [dict create]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set master [[$iterm getInst] getMaster]
            if {[string match SDF* [$master getName]] && $pin eq "SI"} {
                return [list flop [$iterm getInst]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list end [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isInputSignal] && ([regexp {^(BUF|INV|HB)} $master] || ([string match DLL* $master] && $pin eq "D")
                || ([string match AND2* $master] && $pin eq "A"))} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return {}
}

if {$stage eq "placed"} {
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    set lengths [list]
    set count [dict get $settings SCAN_CHAINS]
    for {set chain 0} {$chain < $count} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set length 0
        set end ""
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            set net [$bterm getNet]
            while {1} {
                set hop [next_in_chain $net]
                if {[lindex $hop 0] eq "flop"} {
                    incr length
                    set net [[[lindex $hop 1] findITerm QN] getNet]
                    if {$net eq "NULL" || $length > $scan_flops} {
                        break
                    }
                } else {
                    set end [lindex $hop 1]
                    break
                }
            }
        }
        lappend lengths $length
        if {$end ne "scan_out\[$chain\]"} {
            fail "chain $chain from scan_in\[$chain\] does not end at scan_out\[$chain\]"
        }
    }
    set total [tcl::mathop::+ {*}$lengths]
    puts "chains: [join $lengths { }], $total of $scan_flops scan flops"
    # An ECO can leave the chains unequal. CHECK_SCAN_LONGEST then gives the pattern length, which no chain may pass.
    if {[info exists ::env(CHECK_SCAN_LONGEST)] && $::env(CHECK_SCAN_LONGEST) ne ""} {
        if {[tcl::mathfunc::max {*}$lengths] > $::env(CHECK_SCAN_LONGEST)} {
            fail "chain lengths [join $lengths { }] pass the pattern length $::env(CHECK_SCAN_LONGEST)"
        }
    } elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        fail "chain lengths [join $lengths { }] differ by more than one"
    }
    if {$total != $scan_flops || $total == 0} {
        fail "$total of $scan_flops scan flops are in the chains"
    }
}

# SUPPLIES
# Every cell and macro has its supply pins on VDD and VSS, and both nets form a grid.
if {$stage eq "placed"} {
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unconnected
            }
        }
    }
    puts "supplies: $unconnected supply pins unconnected"
    if {$unconnected > 0} {
        fail "$unconnected supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        if {[$block findNet $net] eq "NULL"} {
            fail "supply net $net is missing"
        } elseif {[catch {check_power_grid -net $net} message]} {
            fail "supply net $net: $message"
        }
    }
}

# LAYERS
# Signals stay on M1 to M7, and M8 and M9 carry nothing of the block.
set layers {M1 M2 M3 M4 M5 M6 M7}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {[dict get $settings $name] ni $layers} {
        fail "$name is [dict get $settings $name], outside M1 to M7"
    }
}
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
                incr high_shapes
            }
        }
    }
}
puts "layers: [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], $high_shapes supply shapes on M8 and M9"
if {$high_shapes > 0} {
    fail "$high_shapes supply shapes on M8 or M9"
}

# VERDICT
if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: passed"
