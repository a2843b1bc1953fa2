# Tool command lines

GATESYN ?= gatesyn
LAYPNR ?= laypnr

# Synthesis runs the team's script; the layout tool runs each stage's Tcl and exits
SYNTHESIS = $(GATESYN) tools/synthesis.tcl
LAYOUT = $(LAYPNR) -no_init -exit

# Versions that enter the stage hashes
SYNTHESIS_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
LAYOUT_VERSION := $(shell $(LAYPNR) -version 2>/dev/null | tail -1)
