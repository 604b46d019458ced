# SRAM CLOCK PINS
# Each SRAM taken off the tree is clocked from the leaf that clocks the flop driving its
# address, so that the two sit at the same point of the tree.
set block [ord::get_db_block]
foreach {inst net_name} $::sram_clocks {
    set net [[$inst findITerm addr_in\[0\]] getNet]
    set leaf ""
    for {set depth 0} {$depth < 8 && $leaf eq ""} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set leaf [$clock_pin getNet]
        } else {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                    break
                }
            }
        }
    }
    if {$leaf eq ""} {
        set leaf [$block findNet $net_name]
    }
    [$inst findITerm clk] connect $leaf
    puts "Clock tree: [$inst getName] clocked from [$leaf getName]"
}
