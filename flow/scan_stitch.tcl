# BANK ORDER
# Flops that share a clock gate are kept together, banks in a snake by their centre and flops
# in a snake within each bank, so that each shift path between two gated branches appears once a
# bank. The keys are rewritten to the bank's place in that order and the flop's place in its bank.
proc bank_order {keyed band} {
    set banks [dict create]
    foreach entry $keyed {
        set inst [lindex $entry 2]
        set net [[$inst findITerm CLK] getNet]
        set driver none
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [[$iterm getInst] getName]
                }
            }
        }
        dict lappend banks $driver $entry
    }
    set centres {}
    dict for {driver members} $banks {
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $members {
            lassign [[lindex $entry 2] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $members]
        set row [expr {int($sum_y / $count / $band)}]
        set along [expr {$row % 2 ? -$sum_x / $count : $sum_x / $count}]
        lappend centres [list $row $along $driver]
    }
    set result {}
    set position 0
    foreach centre [lsort -integer -index 0 [lsort -real -index 1 $centres]] {
        set members [dict get $banks [lindex $centre 2]]
        foreach entry [lsort -integer -index 0 [lsort -real -index 1 $members]] {
            lappend result [list 0 $position {*}[lrange $entry 2 3]]
            incr position
        }
    }
    return $result
}

# SPARES INSIDE A DOMAIN
# A spare flop's gate is held off outside shift, so a spare flop at either end of a domain's run would leave
# the lockup latch between two domains with no path in func and capture. Spare flops at the ends of the run
# move inside it, past the first or last bank of functional flops.
proc is_spare {member} {
    string match spare_* [[lindex $member 0] getName]
}

proc bank_of {member} {
    [[lindex $member 0] findITerm CLK] getNet
}

proc spares_inside {members} {
    set head {}
    while {[llength $members] && [is_spare [lindex $members 0]]} {
        lappend head [lindex $members 0]
        set members [lrange $members 1 end]
    }
    set tail {}
    while {[llength $members] && [is_spare [lindex $members end]]} {
        set tail [linsert $tail 0 [lindex $members end]]
        set members [lrange $members 0 end-1]
    }
    if {![llength $head] && ![llength $tail] || ![llength $members]} {
        return [concat $head $members $tail]
    }
    set first 1
    while {$first < [llength $members] && [bank_of [lindex $members $first]] eq [bank_of [lindex $members 0]]} {
        incr first
    }
    set last [expr {[llength $members] - 1}]
    while {$last > $first && [bank_of [lindex $members [expr {$last - 1}]]] eq [bank_of [lindex $members end]]} {
        incr last -1
    }
    set last [expr {max($last, $first)}]
    concat [lrange $members 0 [expr {$first - 1}]] $head [lrange $members $first [expr {$last - 1}]] $tail \
        [lrange $members $last end]
}

# SCAN FLOPS BY DOMAIN
# Flops are taken domain by domain in the order of SCAN_CLOCKS, each domain in a snake
# over bands of the placement, and the list is cut into chains of equal length. With
# SCAN_ORDER = bank, each domain is taken bank by bank.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set band [expr {10.0 * $units}]
set domain_of [dict create]
foreach clock $::env(SCAN_CLOCKS) {
    foreach register [all_registers -clock [get_clocks $clock] -cells] {
        set name [[sta::sta_to_db_inst $register] getName]
        if {![dict exists $domain_of $name]} {
            dict set domain_of $name $clock
        }
    }
}
set ordered {}
foreach clock [concat $::env(SCAN_CLOCKS) none] {
    set keyed {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "none"}]
        if {$domain ne $clock} {
            continue
        }
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst $domain]
    }
    if {$clock eq "none" && [llength $keyed] > 0} {
        puts "Scan: warning, [llength $keyed] scan flops have no clock of SCAN_CLOCKS"
    }
    if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "bank"} {
        set keyed [bank_order $keyed $band]
    }
    set members {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend members [lrange $entry 2 3]
    }
    lappend ordered {*}[spares_inside $members]
}

# CHAINS
set count $::env(SCAN_CHAINS)
set total [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    # A chain must not end on a synchronizer's first stage, whose output would then reach
    # logic other than the second stage, nor on a held crossing word, whose bound to the
    # receiving clock would then also reach scan_out.
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
        set name [[lindex $members $index 0] getName]
        set avoided 0
        foreach pattern $::env(SCAN_END_AVOID) {
            set avoided [expr {$avoided || [string match $pattern $name]}]
        }
        if {!$avoided} {
            break
        }
    }
    if {$index != $last} {
        set keep [lindex $members $index]
        set members [lreplace $members $index $index]
        lappend members $keep
    }
    lappend chains $members
}

# STITCHING
# QN feeds the next SI, so the chain inverts at every flop. Where the clock changes, a
# lockup latch on the launching clock holds the bit for half a cycle.
set lockup [$db findMaster DLLx1_ASAP7_75t_L]
set gate [$db findMaster AND2x2_ASAP7_75t_L]
set port_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set test_mode [[$block findBTerm test_mode] getNet]

# The output gates take test_mode from a buffer of their own, on a net that timing repair
# leaves alone. Repair would otherwise rebuild it with inverter pairs, through which the
# chain ends can no longer be traced to test_mode.
set test_buffer [odb::dbInst_create $block $port_buffer scan_test_mode_buffer]
$test_buffer setLocation {*}[[lindex $chains 0 0 0] getLocation]
$test_buffer setPlacementStatus PLACED
[$test_buffer findITerm A] connect $test_mode
set gate_enable [odb::dbNet_create $block scan_test_mode]
[$test_buffer findITerm Y] connect $gate_enable

set latches 0
for {set chain 0} {$chain < $count} {incr chain} {
    # Each scan port gets a buffer of its own, which the flow's port buffering skips on
    # ports held by case analysis. The buffers are kept from the placer's buffer removal.
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_net\[$chain\]"]
        $scan_in connect $port_net
    }
    set first [lindex $chains $chain 0 0]
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    $buffer setLocation {*}[$first getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $net
    $buffer setDoNotTouch 1
    set previous_domain ""
    set previous_inst ""
    foreach member [lindex $chains $chain] {
        lassign $member inst domain
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$latches"]
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            # A spare flop's gate is held off outside shift, and a metal-only change may turn it into a
            # functional clock, so a lockup latch after a spare flop takes the clock ahead of the gate.
            set clock_net [[$previous_inst findITerm CLK] getNet]
            set clock_driver [$clock_net getFirstOutput]
            if {$clock_driver ne "NULL" && [string match spare_*_gate [[$clock_driver getInst] getName]]} {
                set clock_net [[[$clock_driver getInst] findITerm CLK] getNet]
            }
            [$latch findITerm CLK] connect $clock_net
            set net [odb::dbNet_create $block "scan_lockup_net_${chain}_$latches"]
            [$latch findITerm Q] connect $net
            incr latches
        }
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_net"]
            $output connect $net
        }
        set previous_domain $domain
        set previous_inst $inst
    }

    # The chain's end reaches scan_out only in test mode.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out_net\[$chain\]"]
        $scan_out connect $out_net
    }
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set loaded 0
            foreach other [$driver getITerms] {
                if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
                    set loaded 1
                }
            }
            if {!$loaded} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set and [odb::dbInst_create $block $gate "scan_out_gate_$chain"]
    $and setLocation {*}[$previous_inst getLocation]
    $and setPlacementStatus PLACED
    [$and findITerm A] connect $net
    [$and findITerm B] connect $gate_enable
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$and findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$previous_inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $out_net
    $buffer setDoNotTouch 1
}

$test_buffer setDoNotTouch 1
$gate_enable setDoNotTouch 1

# REPORT
set lengths {}
foreach members $chains {
    lappend lengths [llength $members]
}
global_connect
puts "Scan: $total flops in $count chains of [join $lengths { }], $latches lockup latches"
