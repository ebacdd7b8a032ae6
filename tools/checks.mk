# NETLIST CHECKS
# Equivalence of the placed netlist with the RTL, the scan shift of its chains, and a four-state run from reset of
# the synthesized netlist. The -routed targets take the routed database for the sign-off.
ifndef FLOW_RESULTS
$(error tools/checks.mk needs flow/flow.mk included first)
endif

CHECKS_DIR = $(PROJECT_DIR)/build/checks
CHECK_THREADS = 4

KIT_REF = $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB = $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB_FILES = $(KIT_REF)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $(KIT_REF)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
CELL_MODELS = $(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODELS = $(PROJECT_DIR)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    $(PROJECT_DIR)/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

PLACED_NETLIST = $(CHECKS_DIR)/netlists/3_place.v
ROUTED_NETLIST = $(CHECKS_DIR)/netlists/6_final.v

.PHONY: equivalence scan-shift scan-shift-routed four-state four-state-routed four-state-netlist random-start-synth random-start-routed \
    random-start-fault random-start-no-reset

# NETLISTS OF SAVED STAGES
$(CHECKS_DIR)/netlists/%.v: $(FLOW_RESULTS)/%.odb $(TOOLS_DIR)/netlist.tcl
	mkdir -p $(dir $@)
	ODB_FILE=$< VERILOG_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(TOOLS_DIR)/netlist.tcl > $@.log 2>&1 \
	    || (cat $@.log; rm -f $@; exit 1)

# EQUIVALENCE
# The checker refuses paths through symbolic links and inputs in its working folder, so it runs in the real
# folder with its inputs in in/. Only exit 0 passes, since a real difference can also end without an answer.
EQUIVALENCE_NETLIST ?= $(PLACED_NETLIST)
EQUIVALENCE_DIR ?= $(CHECKS_DIR)/equivalence
EQUIVALENCE_BUDGET_S ?= 1800

equivalence: $(EQUIVALENCE_NETLIST)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	cd $(PROJECT_DIR) && $(GATESYN) ref --top pune_hre -G TAPS=$(TAPS) $(addprefix --lib ,$(CELL_LIB) $(SRAM_LIB_FILES)) \
	    --remove-port scan_out --threads $(CHECK_THREADS) --findings $(EQUIVALENCE_DIR)/in/ref.findings \
	    -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/ref.log 2>&1 \
	    || (tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1)
	cd $(PROJECT_DIR) && python3 $(TOOLS_DIR)/equivalence_job.py --design design.json \
	    --netlist $(EQUIVALENCE_NETLIST) --work $(EQUIVALENCE_DIR) $(addprefix --liberty ,$(CELL_LIB) $(SRAM_LIB_FILES)) \
	    --remove-port scan_out --hold scan_en=0 --budget $(EQUIVALENCE_BUDGET_S) --threads $(CHECK_THREADS)
	work=$$(cd $(EQUIVALENCE_DIR) && pwd -P) && cd "$$work" || exit 1; \
	start=$$(date +%s); \
	$(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	grep "Verdict" run.log || tail -20 run.log; \
	echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# SCAN SHIFT
scan-shift: $(PLACED_NETLIST)
	cd $(PROJECT_DIR) && python3 checks/scan_shift.py --netlist $< --work $(CHECKS_DIR)/scan_shift/placed \
	    --threads $(CHECK_THREADS)

scan-shift-routed: $(ROUTED_NETLIST)
	cd $(PROJECT_DIR) && python3 checks/scan_shift.py --netlist $< --work $(CHECKS_DIR)/scan_shift/routed \
	    --threads $(CHECK_THREADS)

# FOUR-STATE RESET
# The netlist starts from X with the kit's cell models, and the bench ends on BENCH PASS. Flops and latches take
# 1 ns from clock to output, so that no flop can race a clock that reaches it later through the tree or a gate.
FOUR_STATE_BENCH = $(PROJECT_DIR)/tb/netlist_reset_tb.sv

define four_state
	rm -rf $(2)
	mkdir -p $(2)
	$(POPPY) sim --top netlist_reset_tb -nospecify '-DUNIT_DELAY=#1' --seed 1 --threads $(CHECK_THREADS) \
	    --build-threads $(CHECK_THREADS) --cache $(2)/cache $(CELL_MODELS) $(SRAM_MODELS) $(1) $(FOUR_STATE_BENCH) \
	    > $(2)/sim.log 2>&1; status=$$?; tail -5 $(2)/sim.log; test $$status -eq 0 && grep -q "^BENCH PASS" $(2)/sim.log
endef

four-state: $(SYNTH_NETLIST) $(FOUR_STATE_BENCH)
	$(call four_state,$(SYNTH_NETLIST),$(CHECKS_DIR)/four_state/synth)

four-state-routed: $(ROUTED_NETLIST) $(FOUR_STATE_BENCH)
	$(call four_state,$(ROUTED_NETLIST),$(CHECKS_DIR)/four_state/routed)

# Any netlist as it stands, without a rule that could remake it, for the sign-off's planted faults
FOUR_STATE_NETLIST ?= $(SYNTH_NETLIST)

four-state-netlist: $(FOUR_STATE_BENCH)
	$(call four_state,$(abspath $(FOUR_STATE_NETLIST)),$(CHECKS_DIR)/four_state/netlist)

# RANDOM START ON NETLISTS
# The bench's reset test on the synthesized and the routed netlist from RESET_SEEDS start states. The cells keep their
# state in sequential tables, which -initreg fills at random for every flop and latch, and the SRAM models fill their
# arrays and port registers from the same seed (RANDOM_START). The run stays in four states: the monitor fails it on
# any unknown or floating bit at the outputs, and on AXI read data, once the first reset has acted, since the bench
# reads two-state values in which an unknown bit reads as 0.
# The first seed builds the simulation into the cache, and the others run four at a time. The probe's start values
# must hold no X and must differ between seeds.
RANDOM_START_PROBE = $(PROJECT_DIR)/checks/random_start_probe.v $(PROJECT_DIR)/checks/unknown_bit_monitor.v
RANDOM_START_ARGS = --top pune_hre_tb --top random_start_probe --top unknown_bit_monitor -nospecify -DUNIT_DELAY=\#1 \
    -DFUNCTIONAL -DRANDOM_START --threads 1 $(CELL_MODELS) $(SRAM_MODELS)
RANDOM_START_TIMEOUT_S = 300

define random_start
	rm -rf $(2)
	mkdir -p $(2)
	cd $(PROJECT_DIR) || exit 1; \
	timeout $(RANDOM_START_TIMEOUT_S) $(POPPY) sim $(RANDOM_START_ARGS) --build-threads $(CHECK_THREADS) \
	    --cache $(2)/cache --seed 1 -initreg random:1 $(1) tb/pune_hre_tb.sv $(RANDOM_START_PROBE) +test=resets \
	    +start_seed=1 > $(2)/seed1.log 2>&1; echo $$? > $(2)/seed1.status; \
	if ! grep -q "^BENCH" $(2)/seed1.log; then \
	    tail -20 $(2)/seed1.log; echo "random start: the simulation of $(notdir $(1)) did not build or run"; exit 1; \
	fi; \
	seq 2 $(RESET_SEEDS) | xargs -P $(CHECK_THREADS) -I SEED sh -c 'timeout $(RANDOM_START_TIMEOUT_S) $(POPPY) sim \
	    $(RANDOM_START_ARGS) --build-threads 1 --cache $(2)/cache --seed SEED -initreg random:SEED $(1) \
	    tb/pune_hre_tb.sv $(RANDOM_START_PROBE) +test=resets +start_seed=SEED > $(2)/seedSEED.log 2>&1; \
	    echo $$? > $(2)/seedSEED.status'; \
	passed=0; \
	for seed in $$(seq 1 $(RESET_SEEDS)); do \
	    log=$(2)/seed$$seed.log; status=$$(cat $(2)/seed$$seed.status); \
	    if [ "$$status" = 0 ] && [ "$$(grep "^BENCH" $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $$log \
	        && grep -q -x "SEED $$seed" $$log \
	        && grep -q -E "^UNKNOWN BITS 0 after reset, [1-9][0-9]* core edges checked" $$log; then \
	        passed=$$((passed + 1)); \
	    else \
	        echo "random start: seed $$seed fails (exit $$status): $$(grep -m 1 -E "^BENCH FAIL|^UNKNOWN BITS" $$log)"; \
	    fi; \
	done; \
	starts=$$(grep -h -x -E "START [01 ]+" $(2)/seed*.log | wc -l); \
	distinct=$$(grep -h -x -E "START [01 ]+" $(2)/seed*.log | sort -u | wc -l); \
	echo "random start: $$distinct different start values in $$starts of $(RESET_SEEDS) seeds"; \
	echo "random start: $$passed of $(RESET_SEEDS) seeds pass on $(notdir $(1))"; \
	test $$passed -eq $(RESET_SEEDS) && test $$starts -eq $(RESET_SEEDS) && test $$distinct -gt 1
endef

random-start-synth: $(SYNTH_NETLIST)
	$(call random_start,$(SYNTH_NETLIST),$(CHECKS_DIR)/random_start/synth)

random-start-routed: $(ROUTED_NETLIST)
	$(call random_start,$(ROUTED_NETLIST),$(CHECKS_DIR)/random_start/routed)

# The same test on a copy of the synthesized netlist whose drop count has lost the clear of one bit must fail in some
# seed, after every seed has run.
NO_RESET_FLOP = u_fifo.drop_gray[0]$$_DFF_PP0_
NO_RESET_NETLIST = $(CHECKS_DIR)/netlists/no_reset.v

random-start-fault: $(SYNTH_NETLIST)
	mkdir -p $(dir $(NO_RESET_NETLIST)) $(CHECKS_DIR)/random_start
	python3 $(PROJECT_DIR)/checks/remove_reset.py --netlist $< --flop '$(NO_RESET_FLOP)' -o $(NO_RESET_NETLIST)
	log=$(CHECKS_DIR)/random_start/no_reset.log; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) random-start-no-reset > $$log 2>&1; then \
	    echo 'random start: all seeds pass on a netlist without the clear of $(NO_RESET_FLOP)'; exit 1; \
	fi; \
	grep "^random start" $$log; \
	grep -q -E "^random start: [0-9]+ of $(RESET_SEEDS) seeds pass on no_reset.v" $$log

random-start-no-reset:
	$(call random_start,$(NO_RESET_NETLIST),$(CHECKS_DIR)/random_start/no_reset)
