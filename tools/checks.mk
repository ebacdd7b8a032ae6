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

.PHONY: equivalence scan-shift scan-shift-routed four-state four-state-routed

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
