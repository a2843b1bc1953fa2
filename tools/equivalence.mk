# Equivalence of the netlists with the RTL

EQUIVALENCE = GATESYN=$(GATESYN) python3 tools/equivalence.py

.PHONY: equivalence-synth equivalence-placed equivalence-eco

# Prove the synthesized netlist
equivalence-synth: build/synth/vaf.v
	$(EQUIVALENCE) synth build/synth/vaf.v build/synth/stages

# Prove the placed netlist with the stages of the synthesis it came from
equivalence-placed: build/place/placed.odb
	$(EQUIVALENCE) placed build/place/placed.v build/synth/stages

# Prove the ECO's routed netlist against the patched RTL, with the stages of the patched synthesis
equivalence-eco: build/nan_eco/final.odb build/patched_synth/vaf.v
	DESIGN=build/patched/design.json $(EQUIVALENCE) eco build/nan_eco/final.v build/patched_synth/stages
