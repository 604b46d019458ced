# DESIGN
# Release 1.0's routed and filled database. APB_ECO_REGISTERS and APB_ECO_PORTS are the registers
# that the patched RTL no longer has and the inputs that it no longer reads.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(APB_ECO_INPUT).odb
set block [ord::get_db_block]
set output $::env(APB_ECO_OUTPUT)

proc fail {message} {
    puts "APB ECO FAIL: $message"
    exit 1
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    fail "[$inst getName] has no output"
}

proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $name"
    }
    return $iterm
}

if {[llength $::env(APB_ECO_REGISTERS)] != 1 || [llength $::env(APB_ECO_PORTS)] != 1} {
    fail "the change list is not the one register and one port that this stage edits:\
        registers {$::env(APB_ECO_REGISTERS)}, ports {$::env(APB_ECO_PORTS)}"
}

# OLD TERM
# The access qualifier (~penable | reset_exit) is one gate, fed by the input buffer of penable and
# the register's inverted output. It is the only load of both.
set register {}
foreach inst [$block getInsts] {
    if {[string match "$::env(APB_ECO_REGISTERS)\$_*" [$inst getName]]} {
        lappend register $inst
    }
}
if {[llength $register] != 1} {
    fail "[llength $register] instances for register $::env(APB_ECO_REGISTERS)"
}
set register_out [[pin $register QN] getNet]

set port [$block findBTerm $::env(APB_ECO_PORTS)]
if {$port eq "NULL"} {
    fail "no port $::env(APB_ECO_PORTS)"
}
set port_loads [signal_loads [$port getNet]]
if {[llength $port_loads] != 1} {
    fail "$::env(APB_ECO_PORTS) has [llength $port_loads] loads, not its input buffer alone"
}
set input_buffer [[lindex $port_loads 0] getInst]
set buffer_loads [signal_loads [output_net $input_buffer]]
if {[llength $buffer_loads] != 1} {
    fail "the input buffer [$input_buffer getName] has [llength $buffer_loads] loads"
}
set term [[lindex $buffer_loads 0] getInst]
set term_inputs {}
foreach iterm [$term getITerms] {
    if {[$iterm isInputSignal]} {
        lappend term_inputs [[$iterm getNet] getName]
    }
}
if {[lsort $term_inputs] ne [lsort [list [[output_net $input_buffer] getName] [$register_out getName]]]} {
    fail "[$term getName] takes {$term_inputs}, not the penable buffer and the register alone"
}

# NEW TERM
# The qualifier is 1 in the patched RTL, so the AND gate that takes it keeps only its other inputs.
# Its pin is tied to the net of a neighbouring input, which needs no new cell.
set term_loads [signal_loads [output_net $term]]
if {[llength $term_loads] != 1} {
    fail "[$term getName] drives [llength $term_loads] pins"
}
set and_pin [lindex $term_loads 0]
set and_gate [$and_pin getInst]
if {![string match "AND*" [[$and_gate getMaster] getName]]} {
    fail "[$term getName] drives [[$and_gate getMaster] getName], not an AND gate"
}
set kept_net NULL
foreach iterm [$and_gate getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $and_pin} {
        set kept_net [$iterm getNet]
        break
    }
}
$and_pin disconnect
$and_pin connect $kept_net
puts "APB ECO: [$and_gate getName]/[[$and_pin getMTerm] getName] now on [$kept_net getName]"

# SCAN CHAIN
# The register leaves its chain, and the flop after it takes the flop before it.
set chain_in [[pin $register SI] getNet]
set chain_next {}
foreach iterm [signal_loads $register_out] {
    if {[$iterm getInst] ne $term} {
        lappend chain_next $iterm
    }
}
if {[llength $chain_next] != 1 || [[$chain_next getMTerm] getName] ne "SI"} {
    fail "the register's output reaches [llength $chain_next] pins besides the term, not one scan input"
}
$chain_next disconnect
$chain_next connect $chain_in
puts "APB ECO: [[$chain_next getInst] getName]/SI now on [$chain_in getName]"

# REMOVED CELLS
# Every net that loses a pin is routed again, the register's clock and scan enable included.
set touched [dict create]
foreach net [list $kept_net $chain_in [$port getNet]] {
    dict set touched [$net getName] $net
}
foreach iterm [$register getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ne $register_out} {
        dict set touched [$net getName] $net
    }
}
set dead_nets [list [output_net $term] [output_net $input_buffer] $register_out]
foreach inst [list $term $input_buffer $register] {
    puts "APB ECO: removing [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
}
foreach net $dead_nets {
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        fail "[$net getName] still has pins"
    }
    odb::dbNet_destroy $net
}

# ROUTING
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "APB ECO: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_apb_eco_drc.rpt -verbose 1

# FILL
# Only the sites of the removed cells are empty.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
# The database is written before the extraction, which drops the router's patches.
write_db $output.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output.spef
