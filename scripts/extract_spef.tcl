proc environment {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc fail {message} {
    puts "FAIL extraction: $message"
    exit 1
}

# INPUTS
foreach name {EXTRACT_DEF EXTRACT_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "set EXTRACT_DEF to a routed DEF and EXTRACT_SPEF to the SPEF to write"
    }
}
set platform [environment PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set rules [environment EXTRACT_RULES $platform/rcx_patterns.rules]
foreach file [list $::env(EXTRACT_DEF) $rules] {
    if {![file exists $file]} { fail "$file does not exist" }
}

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach library [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $library
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# A placed DEF without routes would give a SPEF of pin loads alone.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
}
if {!$routed} { fail "$::env(EXTRACT_DEF) has no routed signal nets" }

# EXTRACTION
# One process corner from the platform's rules, as the flow's final report extracts. An older SPEF
# is deleted first, so that a failed run cannot leave it to be read as this design's.
file delete -force $::env(EXTRACT_SPEF)
define_process_corner -ext_model_index 0 X
tee -variable messages [list extract_parasitics -ext_model_file $rules]

# A wire that misses its cell's pin shapes (a master swapped in place for one with other pins)
# leaves the pin out of the net's RC network, so the SPEF no longer describes the net as routed.
set unconnected [regexp -all -line {^\[WARNING (ODB-0395|RCX-0114)\]} $messages]
if {$unconnected} { fail "wires miss their pins on some nets ($unconnected warnings)" }
write_spef $::env(EXTRACT_SPEF)

if {![file exists $::env(EXTRACT_SPEF)]} { fail "no SPEF written" }
set spef [open $::env(EXTRACT_SPEF)]
set nets 0
while {[gets $spef line] >= 0} {
    if {[string match "*D_NET *" $line]} { incr nets }
}
close $spef
if {!$nets} { fail "$::env(EXTRACT_SPEF) holds no nets" }
puts "PASS extraction: $nets nets of $routed routed written to $::env(EXTRACT_SPEF)"
