# PORT REGISTERS
# Each register that a listed port reaches through at most three gates (or PORT_REGISTER_GATES) is
# moved to the core's edge beside the pin, at the pin's height.
proc port_registers {bterm gates} {
    set found {}
    set nets [list [$bterm getNet]]
    set seen [dict create]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    for {set depth 0} {$depth <= $gates && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                if {[[$inst getMaster] isSequential]} {
                    lappend found $inst
                    continue
                }
                foreach other [$inst getITerms] {
                    set wanted [expr {$input ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {$wanted && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {int(1.0 * $units)}]
set gates [expr {[info exists ::env(PORT_REGISTER_GATES)] ? $::env(PORT_REGISTER_GATES) : 3}]
set moved 0
foreach bterm [$block getBTerms] {
    set listed 0
    foreach pattern $::env(PORT_REGISTER_PORTS) {
        set listed [expr {$listed || [string match $pattern [$bterm getName]]}]
    }
    if {!$listed || [$bterm getNet] eq "NULL"} {
        continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach inst [port_registers $bterm $gates] {
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        if {abs($pin_x - [$core xMin]) < abs($pin_x - [$core xMax])} {
            set x [expr {[$core xMin] + $inset}]
        } else {
            set x [expr {[$core xMax] - $inset - $width}]
        }
        set y [expr {max([$core yMin], min([$core yMax] - $height, $pin_y - $height / 2))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
}
puts "Port registers: $moved moved next to the pins of $::env(PORT_REGISTER_PORTS)"
