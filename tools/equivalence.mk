# Equivalence of the netlists with the RTL

EQUIVALENCE = DESIGN=build/patched/design.json GATESYN=$(GATESYN) python3 tools/equivalence.py

.PHONY: equivalence-synth equivalence-placed equivalence-final

# Prove the synthesized netlist against the patched RTL
equivalence-synth: $(ROOT)/synth/vaf.v
	$(EQUIVALENCE) $(SIGNOFF_NAME)-synth $(ROOT)/synth/vaf.v $(ROOT)/synth/stages

# Prove a grade's placed and routed netlists, with the stages of the synthesis that they came from
equivalence-placed: $(ROOT)/place/placed.odb
	$(EQUIVALENCE) $(SIGNOFF_NAME)-placed $(ROOT)/place/placed.v $(ROOT)/synth/stages

equivalence-final: $(ROOT)/eco/final.odb
	$(EQUIVALENCE) $(SIGNOFF_NAME) $(ROOT)/eco/final.v $(ROOT)/synth/stages
