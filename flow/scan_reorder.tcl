# LEAF ORDER
# The chains were stitched before the tree existed. Now that every flop hangs on a leaf, the run of
# flops that a chain takes through one clock gate bank is ordered again by leaf. The chains keep
# their members, banks and lockup latches, and hold is repaired after this.
set block [ord::get_db_block]
# Repair may have put buffers or inverter pairs on a link.
proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# The chain element that drives a scan input, past any repeaters on the link.
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_repeater $inst] || [string match scan_in_buffer_* [$inst getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc scan_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        return [$inst findITerm SI]
    } elseif {[string match DLL* $master]} {
        return [$inst findITerm D]
    } elseif {[string match scan_out_gate_* [$inst getName]]} {
        return [$inst findITerm A]
    }
    return ""
}

# The bank is the first cell above a flop's clock pin that is not a tree buffer.
proc clock_bank {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set cell [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
            return [$cell getName]
        }
        set net [[$cell findITerm A] getNet]
    }
}

# CHAINS AS STITCHED
set next [dict create]
foreach inst [$block getInsts] {
    set input [scan_input $inst]
    if {$input eq ""} {
        continue
    }
    set source [scan_source $input]
    if {$source ne ""} {
        dict set next [$source getName] $inst
    }
}
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set members {}
    set inst [$block findInst scan_in_buffer_$chain]
    while {[dict exists $next [$inst getName]]} {
        set inst [dict get $next [$inst getName]]
        lappend members $inst
        if {[llength $members] > 100000} {
            error "Scan order: chain $chain does not end"
        }
    }
    if {![llength $members] || [[lindex $members end] getName] ne "scan_out_gate_$chain"} {
        error "Scan order: chain $chain from scan_in_buffer_$chain does not reach scan_out_gate_$chain"
    }
    lappend chains $members
}

# ORDER INSIDE BANKS
# A link between two flops of one leaf keeps the whole clock path in common, and the hold check
# gives it back in full. So a bank's run goes leaf by leaf, leaves under one tree buffer together,
# each time to the nearest flop, leaf or group left. A flop with a fast clock to QN, any but an RVT
# x1, takes as its successor the nearest flop of its leaf at least SCAN_FAST_LINK_UM away, whose wire
# stands in for a hold buffer.
proc location {inst} {
    $inst getLocation
}

proc nearest {items x y {least 0}} {
    set best ""
    set fallback ""
    foreach item $items index [lsearch -all $items *] {
        set span ""
        foreach inst [lrange $item 1 end] {
            lassign [location $inst] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$span eq "" || $distance < $span} {
                set span $distance
            }
        }
        if {$fallback eq "" || $span < [lindex $fallback 0]} {
            set fallback [list $span $index]
        }
        if {$span >= $least && ($best eq "" || $span < [lindex $best 0])} {
            set best [list $span $index]
        }
    }
    lindex [expr {$best ne "" ? $best : $fallback}] 1
}

proc driver_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    expr {$driver eq "NULL" ? $inst : [$driver getInst]}
}

proc fast_launch {inst} {
    expr {![string match *x1_ASAP7_75t_R [[$inst getMaster] getName]]}
}

proc leaf_order {flops start} {
    set by_leaf [dict create]
    set leaves_of [dict create]
    foreach inst $flops {
        set leaf [driver_of $inst CLK]
        set parent [expr {[regexp {^(BUF|INV)} [[$leaf getMaster] getName]] ? [driver_of $leaf A] : $leaf}]
        if {![dict exists $by_leaf [$leaf getName]]} {
            dict lappend leaves_of [$parent getName] [$leaf getName]
        }
        dict lappend by_leaf [$leaf getName] $inst
    }
    set parents {}
    dict for {parent leaves} $leaves_of {
        set members {}
        foreach leaf $leaves {
            lappend members {*}[dict get $by_leaf $leaf]
        }
        lappend parents [list $parent {*}$members]
    }
    set least [expr {$::env(SCAN_FAST_LINK_UM) * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set order {}
    lassign $start x y
    while {[llength $parents]} {
        set index [nearest $parents $x $y]
        set parent [lindex $parents $index 0]
        set parents [lreplace $parents $index $index]
        set leaves [lmap leaf [dict get $leaves_of $parent] {list $leaf {*}[dict get $by_leaf $leaf]}]
        while {[llength $leaves]} {
            set index [nearest $leaves $x $y]
            set flops [lrange [lindex $leaves $index] 1 end]
            set leaves [lreplace $leaves $index $index]
            set wanted 0
            while {[llength $flops]} {
                set index [nearest [lmap inst $flops {list flop $inst}] $x $y $wanted]
                set inst [lindex $flops $index]
                set flops [lreplace $flops $index $index]
                lappend order $inst
                lassign [location $inst] x y
                set wanted [expr {[fast_launch $inst] ? $least : 0}]
            }
        }
    }
    return $order
}

proc avoided {inst} {
    foreach pattern $::env(SCAN_END_AVOID) {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

set links 0
set segments 0
foreach members $chains chain [lsearch -all $chains *] {
    set previous [$block findInst scan_in_buffer_$chain]
    set index 0
    while {$index < [llength $members]} {
        set inst [lindex $members $index]
        if {![string match SDF* [[$inst getMaster] getName]]} {
            set previous $inst
            incr index
            continue
        }
        set bank [clock_bank $inst]
        set last $index
        while {$last + 1 < [llength $members] && [string match SDF* [[[lindex $members [expr {$last + 1}]] getMaster] getName]]
                && [clock_bank [lindex $members [expr {$last + 1}]]] eq $bank} {
            incr last
        }
        set old [lrange $members $index $last]
        set after [lindex $members [expr {$last + 1}]]
        set order [leaf_order $old [$previous getLocation]]
        # A lockup latch keeps the flop that feeds it, so the latch reads the same data in every mode.
        if {[string match DLL* [[$after getMaster] getName]]} {
            set keep [lindex $old end]
            set order [concat [lsearch -all -inline -not -exact $order $keep] [list $keep]]
        }
        if {[string match scan_out_gate_* [$after getName]] && [avoided [lindex $order end]]} {
            for {set keep [expr {[llength $order] - 2}]} {$keep >= 0 && [avoided [lindex $order $keep]]} {incr keep -1} {}
            if {$keep >= 0} {
                set moved [lindex $order $keep]
                set order [linsert [lreplace $order $keep $keep] end $moved]
            }
        }

        # REWIRE
        # The first flop takes the segment's input net, each next flop the QN net of the one before,
        # and the element after the segment the QN net of the new last flop.
        if {$order ne $old} {
            set input_net [[[lindex $old 0] findITerm SI] getNet]
            set outputs [dict create]
            foreach flop $old {
                [$flop findITerm SI] disconnect
            }
            set after_pin [scan_input $after]
            $after_pin disconnect
            set net $input_net
            foreach flop $order {
                [$flop findITerm SI] connect $net
                set net [[$flop findITerm QN] getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$flop getName]_scan_net"]
                    [$flop findITerm QN] connect $net
                }
                incr links
            }
            $after_pin connect $net
            incr segments
        }
        set members [lreplace $members $index $last {*}$order]
        set previous [lindex $order end]
        set index [expr {$last + 1}]
    }
}

# Repeaters that only served links now moved are taken out.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![is_repeater $inst] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set found 1
    }
}
puts "Scan order: $segments bank runs ordered by leaf, $links links rewired, $removed link repeaters removed"
