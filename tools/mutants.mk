# METAL REVISION MUTANTS
# Poppy builds the bench of each control mutant of the metal revision's clears from Verilator's options. The
# test runs only a mutant that changes nothing, which the script must report as a survivor.
METAL_MUTANTS = $(PYTHON) tests/metal_mutants.py --metal $(METAL_DIR) --compiler "$(POPPY) verilate" --jobs $(THREADS)
.PHONY: metal-mutants metal-mutants-test

metal-mutants: $(METAL_DIR)/design.json
	$(METAL_MUTANTS) --work build/metal_mutants

metal-mutants-test: $(METAL_DIR)/design.json
	$(METAL_MUTANTS) --work build/metal_mutants_test --only "no mutant has this name" --test; test $$? -eq 1
