# Own sign-off checks

POPPY ?= poppy
CHECKS_PYTHON ?= $(PYTHON_EXE)
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_NETLIST ?= $(ROOT)/eco/final.v
SCAN_CHAINS ?= $(ROOT)/cts/scan_chains.txt
SCAN_SEED ?= 1
FOUR_STATE_SEED ?= 1
FOUR_STATE_OPTIONS ?=
FOUR_STATE_NETLIST_OPTIONS ?= +netlist
HRESETN_MIN_DELAY ?= 0
IR_SUPPLY_VOLTS ?= 0.70
IR_INPUT ?= $(firstword $(wildcard build/signoff/$(SIGNOFF_NAME)/ir) $(ROOT)/place)
FINAL_DEF ?= $(ROOT)/eco/final.def
LAYOUT_DIR ?= $(ROOT)/eco
CHECKS_DIR ?= build
FOUR_STATE_RTL ?= $(RTL)

.PHONY: own-checks check-scan-shift check-four-state check-four-state-netlist check-reset-release check-ir-map \
	check-slvt check-lanes-1

own-checks: check-scan-shift check-four-state check-four-state-netlist check-reset-release check-ir-map check-slvt \
	hold-census check-spares
	@echo "own checks: every check passed"

# Shift through every chain of the final netlist with the kit's cell models, timing off
# Poppy runs the kit's UDP cell models directly, so no other simulator is needed here.
check-scan-shift:
	@mkdir -p $(CHECKS_DIR)/scan_shift
	python3 checks/scan_shift.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--kit $(KIT_CELL_MODELS) --bench checks/scan_shift_tb.sv --out $(CHECKS_DIR)/scan_shift \
		sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v
	$(POPPY) --version | tee $(CHECKS_DIR)/scan_shift/simulator.txt
	$(POPPY) sim -f $(CHECKS_DIR)/scan_shift/files.f --top scan_shift_tb -nospecify --threads 2 \
		+chains=$(CHECKS_DIR)/scan_shift/chains.mem +seed=$(SCAN_SEED) 2>&1 | tee $(CHECKS_DIR)/scan_shift/scan_shift.log
	python3 checks/scan_shift.py report $(CHECKS_DIR)/scan_shift/scan_shift.log

# Run the RTL in four states from reset through idle and two vertices
check-four-state:
	@mkdir -p $(CHECKS_DIR)/four_state
	$(POPPY) sim $(FOUR_STATE_OPTIONS) $(FOUR_STATE_RTL) sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v sim/icg_model.v \
		checks/four_state_tb.sv --top four_state_tb --seed $(FOUR_STATE_SEED) --threads 2 \
		2>&1 | tee $(CHECKS_DIR)/four_state/four_state.log
	grep -q "^four state: PASS" $(CHECKS_DIR)/four_state/four_state.log

# Run the same bench on the final netlist with the kit's cell models, from X and timing off
check-four-state-netlist:
	@mkdir -p $(CHECKS_DIR)/four_state_netlist
	python3 checks/scan_shift.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--kit $(KIT_CELL_MODELS) --bench checks/four_state_tb.sv --out $(CHECKS_DIR)/four_state_netlist \
		sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v
	$(POPPY) sim -f $(CHECKS_DIR)/four_state_netlist/files.f --top four_state_tb -nospecify --seed $(FOUR_STATE_SEED) \
		--threads 2 $(FOUR_STATE_NETLIST_OPTIONS) 2>&1 | tee $(CHECKS_DIR)/four_state_netlist/four_state.log
	grep -q "^four state: PASS" $(CHECKS_DIR)/four_state_netlist/four_state.log

# Time the fabric reset's release at the raw-reset registers at both corners
check-reset-release:
	@mkdir -p $(CHECKS_DIR)/reset_release
	for corner in SS FF; do \
		CORNER=$$corner ECO_DIR=$(LAYOUT_DIR) HRESETN_MIN_DELAY=$(HRESETN_MIN_DELAY) $(LAYOUT) flow/reset_release.tcl \
			2>&1 | tee $(CHECKS_DIR)/reset_release/$$corner.log; \
		grep -q "^reset release: PASS" $(CHECKS_DIR)/reset_release/$$corner.log || exit 1; \
	done

# Draw each rail's drop over the outline with the bumps
check-ir-map:
	$(CHECKS_PYTHON) checks/ir_map.py --input $(IR_INPUT) --bumps signoff/bumps.toml --def $(FINAL_DEF) \
		--supply $(IR_SUPPLY_VOLTS) --out $(CHECKS_DIR)/ir

# Hold the SLVT share of the final cells to the specification's limit
check-slvt:
	python3 checks/slvt_share.py $(FINAL_DEF)

# Run the latency and workload tests at LANES = 1 on a copy of the patched bench, and see the held coalescer fail
LANES_ONE_DIR := $(CHECKS_DIR)/lanes_1

check-lanes-1: build/patched/design.json
	@mkdir -p $(LANES_ONE_DIR)
	sed 's/^  localparam int LANES = 2;$$/  localparam int LANES = 1;/; s/^  vaf dut ($$/  vaf #(.LANES(1)) dut (/' \
		build/patched/tb/vaf_tb.sv > $(LANES_ONE_DIR)/vaf_tb.sv
	test "$$(diff build/patched/tb/vaf_tb.sv $(LANES_ONE_DIR)/vaf_tb.sv | grep -c '^>')" -eq 2
	for test in latency workload; do \
		$(POPPY) sim $(RTL) sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v sim/icg_model.v build/patched/tb/vaf_tb_pkg.sv \
			$(LANES_ONE_DIR)/vaf_tb.sv --top vaf_tb --threads 1 +test=$$test > $(LANES_ONE_DIR)/$$test.log 2>&1 || exit 1; \
	done
	python3 checks/lanes_one.py --latency-log $(LANES_ONE_DIR)/latency.log --workload-log $(LANES_ONE_DIR)/workload.log
	! python3 checks/lanes_one.py --latency-log tests/cases/lanes_one_hold_latency.log \
		--workload-log tests/cases/lanes_one_hold_workload.log > $(LANES_ONE_DIR)/hold.log
	grep -q "eighth attribute at edge 26" $(LANES_ONE_DIR)/hold.log
	@echo "lanes 1: the coalescer that held block-end entries fails, as it must"
