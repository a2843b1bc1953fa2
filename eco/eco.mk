# Patched copy

.PHONY: patched check-patched-model

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := design.json rtl tb model tests/cases sim
PATCHED_VECTORS := tests/cases/convert_vectors.hex

# The copy takes the sources as committed, so an uncommitted edit of the base
# never enters it. Their blob IDs stand for their content in the hash.
ECO_BASE = $(shell git ls-tree -r HEAD -- $(ECO_SOURCES) | grep -v model/murphi/ | sha256sum | cut -c1-64)

build/patched.hash: $(ECO_PATCHES) eco/eco.mk eco/design_paths.py FORCE
	$(call hash_inputs,$(ECO_BASE))

# Copy, patch and repoint the sources
build/patched/design.json: build/patched.hash
	test -n "$(ECO_PATCHES)"
	rm -rf build/patched
	mkdir -p build/patched
	git archive HEAD $(ECO_SOURCES) | tar -x -C build/patched --exclude=model/murphi
	for patch_file in $(ECO_PATCHES); do \
		echo "eco: applying $$patch_file"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d build/patched < $$patch_file || exit 1; \
	done
	python3 eco/design_paths.py build/patched
	@echo "eco: pointing the bench at the copy's vectors"
	sed -i 's#"$(PATCHED_VECTORS)"#"build/patched/$(PATCHED_VECTORS)"#g' build/patched/tb/*.sv
	grep -n '"build/patched/$(PATCHED_VECTORS)"' build/patched/tb/*.sv
	! grep -n '"$(PATCHED_VECTORS)"' build/patched/tb/*.sv
	! grep -nE '\$$(fopen|readmem[hb])\(' build/patched/tb/*.sv | grep -v '("build/patched/'
	@echo "eco: writing the copy's vectors with the patched model"
	python3 build/patched/model/make_vectors.py
	test "$$(wc -l < build/patched/$(PATCHED_VECTORS))" -eq 2048
	git diff --quiet -- $(PATCHED_VECTORS) || { echo "eco: FAIL, the project's own vectors changed"; exit 1; }
	@echo "eco: patched copy ready in build/patched"

patched: build/patched/design.json

# Test the patched reference model
check-patched-model: build/patched/design.json
	python3 -m pytest -q -p no:cacheprovider build/patched/model/test_model.py
