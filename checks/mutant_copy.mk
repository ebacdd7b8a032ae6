# MUTANT COPIES
# The frozen RTL and each mutant of tests/cases/mutants, built and run with the bench's runs. The expected outcomes
# are those of tests/cases/mutants/README.rst, and mutant 19 runs both with and without the RTL's assertions.
PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MUTANT_COPY_DIR = $(PROJECT_DIR)/build/checks/mutant_copies
MUTANT_CASES = $(PROJECT_DIR)/tests/cases/mutants
MUTANT_COPY = python3 $(PROJECT_DIR)/checks/mutant_copy.py --threads 4

.PHONY: mutant-copies

mutant-copies:
	$(MUTANT_COPY) --work $(MUTANT_COPY_DIR)/frozen --expect survives
	$(MUTANT_COPY) --work $(MUTANT_COPY_DIR)/19 --patch $(MUTANT_CASES)/19.patch --expect caught
	$(MUTANT_COPY) --work $(MUTANT_COPY_DIR)/19_without_assertions --patch $(MUTANT_CASES)/19.patch \
	    --without-assertions --expect survives
	$(MUTANT_COPY) --work $(MUTANT_COPY_DIR)/27 --patch $(MUTANT_CASES)/27.patch --expect survives
	$(MUTANT_COPY) --work $(MUTANT_COPY_DIR)/31 --patch $(MUTANT_CASES)/31.patch --expect survives
	$(MUTANT_COPY) --work $(MUTANT_COPY_DIR)/111 --patch $(MUTANT_CASES)/111.patch --expect survives
