# Continuous integration

.PHONY: ci ci-model ci-bench ci-flow ci-placed-design ci-early ci-floorplan check-formal check-open-vertex \
	ci-checks ci-base-checks ci-grade-checks grade-1200-place \
	check-request-rows check-stride-edge check-carry-compare

ci: ci-model check-formal check-lanes-1 ci-bench ci-flow ci-checks
	@echo "ci: every step passed"

# Test the reference model
ci-model:
	python3 -m pytest -q model/test_model.py

# Run the bench, its coverage and mutants on the patched copy through the sign-off
ci-bench: build/patched/design.json check-patched-model
	signoff run signoff/vaf.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

# Run both grades' flows through placement side by side, after what they share
ci-flow:
	$(MAKE) patched $(MACRO_LIBERTY)
	$(MAKE) -j2 place grade-1200-place

grade-1200-place: patched
	$(GRADE_1200) place

# Check both grades' placed designs side by side
ci-checks:
	$(MAKE) -j2 ci-base-checks ci-grade-checks

ci-base-checks: ci-placed-design equivalence-placed ci-early ci-floorplan

ci-grade-checks: patched
	$(GRADE_1200) ci-placed-design equivalence-placed ci-early ci-floorplan

# Hold the placed design to its constraints, macros and supplies in every mode
ci-placed-design: $(ROOT)/place/placed.odb
	for mode in func scan_shift mbist; do \
		MODE=$$mode PLACED_DB=$(ROOT)/place/placed.odb $(LAYOUT) checks/placed_design.tcl || exit 1; \
	done

# Check constraints and taps on the placed design
ci-early: $(ROOT)/place/placed.odb $(if $(GRADE),$(ROOT)/design.json)
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(ROOT)/place/placed.def --out $(ROOT)/signoff-early

# Hold the floorplan and scan chains to their targets
ci-floorplan: $(ROOT)/place/placed.odb
	python3 checks/floorplan.py $(ROOT)/floorplan/floorplan.def $(ROOT)/place/placed.def
	$(if $(GRADE),,python3 -m pytest -q checks/test_floorplan.py)

# Run the formal proofs
check-formal: check-open-vertex check-request-rows check-stride-edge check-carry-compare

# Prove the sequencer's open-vertex invariant, and see a false claim fail
OPEN_VERTEX_CLAIMS ?= checks/open_vertex.sv

check-open-vertex:
	@mkdir -p build/formal
	python3 checks/prove_claims.py --top vaf_sequencer --rtl rtl/vaf_sequencer.sv --claims $(OPEN_VERTEX_CLAIMS) \
		--out build/formal/open_vertex
	python3 checks/prove_claims.py --top vaf_sequencer --rtl rtl/vaf_sequencer.sv \
		--claims tests/cases/open_vertex_false.sv --out build/formal/open_vertex_false --expect-fail

# Prove the request queue's row pointers, and see a false claim fail
REQUEST_ROWS_CLAIMS ?= checks/request_rows.sv

check-request-rows:
	@mkdir -p build/formal
	python3 checks/prove_claims.py --top vaf_request_queue --rtl rtl/vaf_request_queue.sv \
		--claims $(REQUEST_ROWS_CLAIMS) --out build/formal/request_rows
	python3 checks/prove_claims.py --top vaf_request_queue --rtl rtl/vaf_request_queue.sv \
		--claims tests/cases/request_rows_false.sv --out build/formal/request_rows_false --expect-fail

# Prove descriptor 0's stride staging equal on either clock edge, and see the commit register differ
STRIDE_EDGE_GATE ?= u_stride_gate

check-stride-edge:
	@mkdir -p build/formal
	python3 checks/gate_edge_proof.py --rtl rtl --cell-model sim/icg_model.v --miter checks/regfile_edge_miter.v \
		--gate $(STRIDE_EDGE_GATE) --out build/formal/stride_edge
	python3 checks/gate_edge_proof.py --rtl rtl --cell-model sim/icg_model.v --miter checks/regfile_edge_miter.v \
		--gate u_commit_gate --out build/formal/commit_edge --expect-fail

# Prove the coalescer's compares with line L + 1 equal to compares of the summed line, and see a false claim fail
CARRY_COMPARE_RTL := rtl/vaf_coalescer.sv rtl/vaf_attr_size.sv rtl/vaf_clock_gate.sv checks/icg_pass.v

check-carry-compare:
	python3 checks/carry_compare.py --rtl $(CARRY_COMPARE_RTL) --claims checks/carry_compare.sv \
		--out build/formal/carry_compare
	python3 checks/carry_compare.py --rtl $(CARRY_COMPARE_RTL) --claims tests/cases/carry_compare_false.sv \
		--out build/formal/carry_compare_false --expect-fail
