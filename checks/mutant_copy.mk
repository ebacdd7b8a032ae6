# MUTANT COPIES
# The frozen RTL and each survivor of the current draw (tests/cases/mutants), built and run with the bench's runs.
# The expected outcomes are those of tests/cases/mutants/README.rst. Each survivor's TIMING lines, and the probes'
# lines where a copy binds them, are compared with the frozen run's, so the frozen run must come first.
PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MUTANT_COPY_DIR = $(PROJECT_DIR)/build/checks/mutant_copies
MUTANT_CASES = $(PROJECT_DIR)/tests/cases/mutants
MUTANT_PROBES = --probe $(PROJECT_DIR)/checks/multiply_count_probe.sv --probe $(PROJECT_DIR)/checks/close_out_probe.sv
MUTANT_COPY = python3 $(PROJECT_DIR)/checks/mutant_copy.py --threads 4
MUTANT_FROZEN = $(MUTANT_COPY_DIR)/frozen

# The bank slices alone, each port 0 writing a row and port 1 reading it in the next cycle
SLICE_BENCH = --bench bank_close_out_tb:tests/bank_close_out_tb.sv --runs "+trials=6"

.PHONY: mutant-copies

mutant-copies:
	$(MUTANT_COPY) --work $(MUTANT_FROZEN) $(MUTANT_PROBES) --expect survives
	$(MUTANT_COPY) --work $(MUTANT_COPY_DIR)/slices $(SLICE_BENCH) --expect survives
	$(MUTANT_COPY) --work $(MUTANT_COPY_DIR)/22 --patch $(MUTANT_CASES)/22.patch --expect caught
	$(MUTANT_COPY) --work $(MUTANT_COPY_DIR)/22_without_assertions --patch $(MUTANT_CASES)/22.patch \
	    --without-assertions --expect survives --compare-with $(MUTANT_FROZEN) --expect-compare same
	$(MUTANT_COPY) --work $(MUTANT_COPY_DIR)/30 --patch $(MUTANT_CASES)/30.patch $(MUTANT_PROBES) \
	    --without-assertions --expect survives --compare-with $(MUTANT_FROZEN) --expect-compare differs
	$(MUTANT_COPY) --work $(MUTANT_COPY_DIR)/111 --patch $(MUTANT_CASES)/111.patch --without-assertions \
	    --expect survives --compare-with $(MUTANT_FROZEN) --expect-compare differs
	$(MUTANT_COPY) --work $(MUTANT_COPY_DIR)/99 --patch $(MUTANT_CASES)/99.patch $(MUTANT_PROBES) \
	    --without-assertions --expect survives --compare-with $(MUTANT_FROZEN) --expect-compare differs
	$(MUTANT_COPY) --work $(MUTANT_COPY_DIR)/99_slices --patch $(MUTANT_CASES)/99.patch $(SLICE_BENCH) \
	    --without-assertions --expect caught
