# SYNTHESIS
# synthesize runs the synthesis script on the SYNTH_* variables that the Makefile exports.
SYNTH_THREADS ?= 8
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*
synthesize = SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl

# PLACE AND ROUTE
# The flow's stages and the export scripts run in this program, which takes OpenROAD's Tcl.
ROUTER_EXE := /usr/local/bin/laypnr

# EQUIVALENCE
# equivalence WORK NETLIST STAGES RTL.. proves the netlist equal to the RTL with scan held off.
equivalence = bash tools/equivalence.sh
