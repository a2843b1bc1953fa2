# Equivalence of the netlists with the RTL

EQUIVALENCE = GATESYN=$(GATESYN) python3 tools/equivalence.py

.PHONY: equivalence-synth equivalence-placed equivalence-eco equivalence-grade-placed equivalence-grade

# Prove the synthesized netlist
equivalence-synth: $(ROOT)/synth/vaf.v
	$(EQUIVALENCE) synth $(ROOT)/synth/vaf.v $(ROOT)/synth/stages

# Prove the placed netlist with the stages of the synthesis it came from
equivalence-placed: $(ROOT)/place/placed.odb
	$(EQUIVALENCE) placed $(ROOT)/place/placed.v $(ROOT)/synth/stages

# Prove the ECO's routed netlist against the patched RTL, with the stages of the patched synthesis
equivalence-eco: build/nan_eco/final.odb build/patched_synth/vaf.v
	DESIGN=build/patched/design.json $(EQUIVALENCE) eco build/nan_eco/final.v build/patched_synth/stages

# Prove the 1.2 GHz grade's placed and routed netlists against the patched RTL, with the stages of its own synthesis
equivalence-grade-placed: $(ROOT)/place/placed.odb
	DESIGN=build/patched/design.json $(EQUIVALENCE) $(SIGNOFF_NAME)-placed $(ROOT)/place/placed.v $(ROOT)/synth/stages

equivalence-grade: $(ROOT)/eco/final.odb
	DESIGN=build/patched/design.json $(EQUIVALENCE) $(SIGNOFF_NAME) $(ROOT)/eco/final.v $(ROOT)/synth/stages
