# CLOCK WIRES
# The platform estimates clock wires on a thin layer, and the tree will be routed on M5 and M6.
set_wire_rc -clock -layer M5

# CONTROLLER CELLS
# The clock gates of the RTL and the ORs of the controllers and switches sit ahead of every tree,
# so they take strong SLVT cells, which the plan allows for clock cells. Gates that synthesis made
# from register enables keep their cell.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^ICGx[0-9]+_ASAP7_75t_[A-Z]+$} $master] && [string match *.u_icg [$inst getName]]} {
        $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
    } elseif {[regexp {^OR2x[0-9]+_ASAP7_75t_[A-Z]+$} $master] && [string match *u_clock_or* [$inst getName]]} {
        $inst swapMaster [$db findMaster OR2x6_ASAP7_75t_SL]
    }
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# flops that address them. Where an SRAM shares its clock net with flops, its clock pin is
# taken off the net here and put on the register tree after the tree is built. SRAMs behind
# a clock switch have a net of their own and stay on it.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    set flops 0
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            incr flops
        }
    }
    if {$flops > 1} {
        lappend ::sram_clocks $inst [$net getName]
        $clock_pin disconnect
    }
}
puts "Clock tree: [expr {[llength $::sram_clocks] / 2}] SRAM clock pins taken off for the tree"
