# MUTANT COPIES
# The frozen RTL and each survivor of the current draw (tests/cases/mutants), built and run with the bench's runs.
# The expected outcomes are those of tests/cases/mutants/README.rst. Each survivor's TIMING lines, and for mutant 30
# the multiply probe's lines, are compared with the frozen run's, so the frozen run must come first.
PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MUTANT_COPY_DIR = $(PROJECT_DIR)/build/checks/mutant_copies
MUTANT_CASES = $(PROJECT_DIR)/tests/cases/mutants
MUTANT_PROBE = $(PROJECT_DIR)/checks/multiply_count_probe.sv
MUTANT_COPY = python3 $(PROJECT_DIR)/checks/mutant_copy.py --threads 4
MUTANT_FROZEN = $(MUTANT_COPY_DIR)/frozen

.PHONY: mutant-copies

mutant-copies:
	$(MUTANT_COPY) --work $(MUTANT_FROZEN) --probe $(MUTANT_PROBE) --expect survives
	$(MUTANT_COPY) --work $(MUTANT_COPY_DIR)/22 --patch $(MUTANT_CASES)/22.patch --expect caught
	$(MUTANT_COPY) --work $(MUTANT_COPY_DIR)/22_without_assertions --patch $(MUTANT_CASES)/22.patch \
	    --without-assertions --expect survives --compare-with $(MUTANT_FROZEN) --expect-compare same
	$(MUTANT_COPY) --work $(MUTANT_COPY_DIR)/30 --patch $(MUTANT_CASES)/30.patch --probe $(MUTANT_PROBE) \
	    --without-assertions --expect survives --compare-with $(MUTANT_FROZEN) --expect-compare differs
	$(MUTANT_COPY) --work $(MUTANT_COPY_DIR)/111 --patch $(MUTANT_CASES)/111.patch --without-assertions \
	    --expect survives --compare-with $(MUTANT_FROZEN) --expect-compare differs
