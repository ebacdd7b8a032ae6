PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_CONFIG = signoff/pune_hre.toml

all: ci

include $(PROJECT_DIR)/flow/flow.mk
include $(PROJECT_DIR)/flow/handoff.mk
include $(PROJECT_DIR)/tools/checks.mk
include $(PROJECT_DIR)/formal/formal.mk
include $(PROJECT_DIR)/checks/mutant_copy.mk

.PHONY: all ci cases model-test model function bench signoff-early clean

# REFERENCE MODEL
cases:
	cd model && python3 gen_cases.py

model-test:
	python3 -m pytest -q -p no:cacheprovider model

# Protocol models, run outside CI
model:
	sh model/murphi/run.sh

# FUNCTION
# The sign-off's bench starts every run from zeros. random-start repeats every run from random register values, and
# the reset test from 24 seeds, since a reset synchroniser that starts at 0 shows only in some of them.
RANDOM_START_DIR = $(PROJECT_DIR)/build/checks/random_start
RESET_SEEDS = 24

.PHONY: random-start activity

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

random-start:
	python3 checks/bench_runs.py --work $(RANDOM_START_DIR) --extra "+test=resets" --extra-seeds $(RESET_SEEDS) --threads 4

# Switching activity of the workload run for power, in SAIF
ACTIVITY_DIR = $(PROJECT_DIR)/build/checks/activity

activity:
	python3 checks/bench_runs.py --work $(ACTIVITY_DIR) --runs "+test=workload" --zero-start \
	    --dump $(ACTIVITY_DIR)/workload.saif --threads 4

function: random-start
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# CONTINUOUS INTEGRATION
# The flow runs through global placement, then the placed design is checked and proved equal to the RTL
ci: model-test function place layout-check equivalence scan-shift four-state signoff-early

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out build/signoff/early

# POWER FIGURES
# The ports' accesses in the workload run, and the breakdown and gated estimate of a sign-off's power. Each bad input
# in tests/cases/power must be refused with its own message.
SIGNOFF_DIR ?= $(PROJECT_DIR)/build/signoff/full
POWER_CASES = $(PROJECT_DIR)/tests/cases/power

.PHONY: power-figures power-cases

power-figures:
	python3 checks/power_breakdown.py --report $(SIGNOFF_DIR)/report.json --instances $(SIGNOFF_DIR)/power/instances.tsv \
	    --netlist $(FLOW_RESULTS)/6_final.v
	python3 checks/port_activity.py --saif $(ACTIVITY_DIR)/workload.saif --report $(SIGNOFF_DIR)/report.json \
	    --instances $(SIGNOFF_DIR)/power/instances.tsv --netlist $(FLOW_RESULTS)/6_final.v

power-cases:
	python3 checks/power_breakdown.py --report $(POWER_CASES)/report.json --instances $(POWER_CASES)/instances.tsv \
	    > /dev/null
	python3 checks/power_breakdown.py --report $(POWER_CASES)/report_total_off.json \
	    --instances $(POWER_CASES)/instances.tsv 2>&1 | grep "kinds add up to 9.489 mW"
	python3 checks/power_breakdown.py --report $(POWER_CASES)/report.json \
	    --instances $(POWER_CASES)/instances_no_leakage.tsv 2>&1 | grep "lacks the columns leakage_w"
	python3 checks/power_breakdown.py --report $(POWER_CASES)/missing.json \
	    --instances $(POWER_CASES)/instances.tsv 2>&1 | grep "no report"
	python3 checks/port_activity.py --saif $(POWER_CASES)/no_select.saif 2>&1 \
	    | grep "no net pune_hre_tb/dut/u_bank0/u_macro/csb0"

clean:
	rm -rf build/*
