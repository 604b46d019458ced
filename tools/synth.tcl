# LIBRARIES
# Every threshold at the slow corner, with the macros' views last, because the first file sets the units.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
set_thread_count $::env(SYNTH_THREADS)

# REGISTERS
# Registers keep their names and polarity, so that sign-off's RTL check and the equivalence
# job can pair them, and constant or equal ones stay as the RTL writes them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# The units stay as modules, so that cells can be counted per unit and found in the layout.
if {$::env(SYNTH_UNITS) ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_UNITS)
}

# DESIGN
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# CLOCK GATES
# Release 1.2 turns the enables of register banks into clock gates of the named cell. The
# equivalence proof then needs the hints that the build keeps.
set gates [expr {[info exists ::env(SYNTH_GATES)] ? $::env(SYNTH_GATES) : ""}]
if {$gates ne ""} {
    set_clock_gating -cells $gates -min_bits 4
}

# BUILD
# Release 1.2 weighs power beside the clock: a price on switching and leakage in the mapping.
set out $::env(SYNTH_OUT)
set goal [expr {[info exists ::env(SYNTH_GOAL)] ? $::env(SYNTH_GOAL) : ""}]
if {$goal ne ""} {
    synthesize -goal $goal -stages $out/stages
} else {
    synthesize -stages $out/stages
}
if {$gates ne ""} {
    write_hints $out/hints
}

# RESULTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 20 > $out/estimate.txt
write_netlist $out/$::env(SYNTH_TOP).v
