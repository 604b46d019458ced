# Release 1.6 lays out release 1.5's RTL with its mends again, with release 1.4's settings and spare cells.
include $(dir $(lastword $(MAKEFILE_LIST)))config_1.4.mk

# PINS
# The chip holds release 1.5's abstract, whose pins are release 1.1's.
export PIN_ABSTRACT = $(FLOW_DIR)../handoff/1.5/orxeq.lef
