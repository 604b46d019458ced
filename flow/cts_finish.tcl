# SRAM CLOCK PINS
# Each SRAM taken off the tree gets a buffer of its own beside its clock pin. The buffer is fed
# from the input of the nearest leaf at the deepest level of its own clock, so that it stands
# in for that leaf and the SRAM is clocked with the flops. A shallow leaf near the SRAM would
# clock it 50 ps early, and a leaf's output one buffer late.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_SL]
foreach {inst root} $::sram_clocks {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set leaves {}
    set deepest 0
    foreach leaf [$block getInsts] {
        if {![string match "clkbuf_leaf_*_$root" [$leaf getName]]} {
            continue
        }
        set level 0
        set driver [[[$leaf findITerm A] getNet] getFirstOutput]
        while {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
            incr level
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        lappend leaves [list $leaf $level]
        set deepest [expr {max($deepest, $level)}]
    }
    set nearest ""
    set distance 0
    foreach entry $leaves {
        lassign $entry leaf level
        if {$level < $deepest} {
            continue
        }
        lassign [$leaf getLocation] x y
        set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $span < $distance} {
            set nearest $leaf
            set distance $span
        }
    }
    if {$nearest eq ""} {
        set leaf_net [$block findNet $root]
    } else {
        set leaf_net [[$nearest findITerm A] getNet]
    }
    set name [string map {/ _ . _ \\ {}} [$inst getName]]
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$name"]
    set net [odb::dbNet_create $block "clknet_sram_$name"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf_net
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set box [$inst getBBox]
    set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
    $buffer setLocation [expr {$pin_x + $side * 2000}] $pin_y
    $buffer setPlacementStatus PLACED
    puts "Clock tree: [$inst getName] clocked from [$leaf_net getName] through [$buffer getName]"
}
global_connect
detailed_placement

# TIMING ON THE TREE
# The constraints are read again now that the tree is built, so that port delays count from the
# mean arrival at the registers and each capture bank gets a clock of each master. Setup and hold
# are then repaired at both corners. The flow clears SDC_FILE before this stage, so the path
# comes in TREE_SDC.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
