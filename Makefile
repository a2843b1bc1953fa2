# Poyang-VAF build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CONSTRAINTS := $(wildcard constraints/*.sdc)
LAYOUT_COMMON := flow/settings.tcl flow/libraries.tcl $(CONSTRAINTS)

.PHONY: all synth floorplan place picture cts route final signoff model clean FORCE
.DELETE_ON_ERROR:
all: place

# Rewrite a stage's hash only when the content of its inputs changes, so that
# a stage reruns for a new input and never for a new date alone
define hash_inputs
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Synthesis, with run-time copies of the register files' Liberty without power
build/synth/inputs.hash: design.json $(RTL) $(CONSTRAINTS) tools/synthesis.tcl flow/macro_liberty.tcl \
		$(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeregfile_64x64.lib FORCE
	$(call hash_inputs,$(SYNTHESIS_VERSION))

build/synth/vaf.v: build/synth/inputs.hash
	tclsh flow/macro_liberty.tcl $(KIT_LIB)/fakeregfile_128x64.lib build/lib/fakeregfile_128x64.lib
	tclsh flow/macro_liberty.tcl $(KIT_LIB)/fakeregfile_64x64.lib build/lib/fakeregfile_64x64.lib
	$(SYNTHESIS) build/synth build/lib $(RTL) 2>&1 | tee build/synth/synth.log

synth: build/synth/vaf.v

# Floorplan: outline, macros, taps, power grid, pins and scan swap
build/floorplan/inputs.hash: build/synth/vaf.v $(LAYOUT_COMMON) flow/floorplan.tcl flow/macros.tcl \
		flow/tap_check.tcl flow/power_grid.tcl flow/pins.tcl flow/scan_swap.tcl FORCE
	$(call hash_inputs,$(LAYOUT_VERSION))

build/floorplan/floorplan.odb: build/floorplan/inputs.hash
	NETLIST=build/synth/vaf.v RESULTS_DIR=build/floorplan $(LAYOUT) flow/floorplan.tcl 2>&1 \
		| tee build/floorplan/floorplan.log

floorplan: build/floorplan/floorplan.odb

# Placement: global placement, scan stitch, repair, timing by mode and the drop estimate
build/place/inputs.hash: build/floorplan/floorplan.odb $(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl \
		flow/timing_report.tcl flow/ir_estimate.tcl FORCE
	$(call hash_inputs,$(LAYOUT_VERSION))

build/place/placed.odb: build/place/inputs.hash
	FLOORPLAN_DIR=build/floorplan RESULTS_DIR=build/place $(LAYOUT) flow/place.tcl 2>&1 | tee build/place/place.log
	RESULTS_DIR=build/place MODE=func $(LAYOUT) flow/timing_report.tcl 2>&1 | tee build/place/timing_func.log
	RESULTS_DIR=build/place MODE=mbist $(LAYOUT) flow/timing_report.tcl 2>&1 | tee build/place/timing_mbist.log
	FLOORPLAN_DIR=build/floorplan RESULTS_DIR=build/place CORNER=TT $(LAYOUT) flow/ir_estimate.tcl 2>&1 \
		| tee build/place/ir_estimate.log

place: build/place/placed.odb

# Picture of the placed design, drawn by OpenROAD's viewer without a display
build/place/placed.png: build/place/placed.odb
	DEF=build/place/placed.def PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

picture: build/place/placed.png

# Later stages, not written yet
cts route final signoff:
	@echo "make $@: this stage has no script yet" >&2
	@exit 1

# Protocol models
model:
	$(MAKE) -C model

clean:
	rm -rf build/synth build/floorplan build/place build/lib
