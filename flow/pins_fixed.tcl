# PINS OF THE RELEASED ABSTRACT
# Each pin takes the layer and shape that it has in the abstract of the release that the chip
# already holds, so that the block drops into the same place. A pin missing from the abstract
# stops the stage.
set block [ord::get_db_block]
set stream [open $::env(PIN_ABSTRACT)]
set pin ""
set shapes [dict create]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
        set layer ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set layer $name
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        dict set shapes $pin [list $layer $x1 $y1 $x2 $y2]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
}
close $stream

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $shapes $name]} {
        error "Pins: $name has no shape in $::env(PIN_ABSTRACT)"
    }
    lassign [dict get $shapes $name] layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}
puts "Pins: [llength [$block getBTerms]] pins placed as in $::env(PIN_ABSTRACT)"
