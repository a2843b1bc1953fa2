# 1.2 GHz grade

# Build under a root of its own, from the patched copy
ROOT := build/vaf_1200
RTL_PREFIX := build/patched/
CONSTRAINTS_DIR := constraints/vaf_1200
GRADE_SETTINGS := flow/vaf_1200.tcl
SIGNOFF_NAME := vaf_1200
CHECKS_DIR := $(ROOT)/checks
GRADE_PERIOD_NS := 0.833
export CONSTRAINTS_DIR GRADE_SETTINGS

# Compare hold within 15 ps of each stage's worst, since at SS the grade's 10 ps band
# above the global routes' worst holds only 18 endpoints, which the check refuses
HOLD_CORRELATION_ARGS := --near 15

# Synthesize with the port paths timed against the registers' clock, as layout times them
export SYNTH_CLOCK_LATENCY := 1

# Write the sign-off's design description: the patched copy's, clocked at the grade's period
$(ROOT)/design.json: build/patched/design.json flow/grade_design.py flow/vaf_1200.mk
	@mkdir -p $(ROOT)
	python3 flow/grade_design.py $< $@ --period-ns $(GRADE_PERIOD_NS) --sdc $(CONSTRAINTS_DIR)/func.sdc

# Write the grade's views from its own final layout, in its own folder
VIEW_LAYOUT := $(ROOT)/eco
VIEW_GDS := $(ROOT)/gds/vaf.gds
VIEWS_DIR := $(ROOT)/views
