# FORMAL PROOFS
# Each proof runs SBY in $(FORMAL_DIR)/NAME and passes only when every task of its .sby file ends in PASS.
FORMAL_DIR ?= $(PROJECT_DIR)/build/formal
MUTANT_PATCHES ?= $(PROJECT_DIR)/tests/cases/mutants
SBY ?= sby

# Two solvers at a time for each proof, so that two proofs run in parallel keep to four threads
FORMAL_JOBS ?= 2

.PHONY: formal formal-scheduler formal-replay

formal: formal-scheduler formal-replay formal-fifo formal-copies formal-copies-fault formal-request formal-request-fault \
        formal-request-fault-index formal-clocks formal-clocks-fault-port formal-clocks-fault-closeout \
        formal-clocks-mutant99 formal-clocks-fault-index

# MUTATED MODULE
# $(call formal_mutant,NUMBER,INSTANCE,MODULE,DIR) applies NUMBER.patch to a copy of rtl/ in DIR/rtl and writes the
# module that pune_hre instantiates as INSTANCE, renamed MODULE, to DIR/MODULE.v. The patch may name its files from
# the project or from rtl/. A patch that leaves that module as it was fails, since the proof would then show nothing.
define formal_mutant
	test -f $(MUTANT_PATCHES)/$(1).patch || { echo "formal: $(MUTANT_PATCHES)/$(1).patch is missing"; exit 1; }
	rm -rf $(4)
	mkdir -p $(4)
	cp -r $(PROJECT_DIR)/rtl $(4)/rtl
	if patch -p1 -f -s --dry-run -d $(4) < $(MUTANT_PATCHES)/$(1).patch > /dev/null 2>&1; then \
	    patch -p1 -f -s -d $(4) < $(MUTANT_PATCHES)/$(1).patch; \
	else \
	    patch -p1 -f -s -d $(4)/rtl < $(MUTANT_PATCHES)/$(1).patch; \
	fi
	extract() { \
	    module=$$(sed 's://.*$$::' $$1/pune_hre.v | tr '\n' ' ' \
	        | grep -o "[A-Za-z_][A-Za-z0-9_]*[[:space:]]*\(#[[:space:]]*([^;]*)\)\{0,1\}[[:space:]]*$(2)[[:space:]]*(" \
	        | sed 's/^\([A-Za-z0-9_]*\).*/\1/'); \
	    test $$(echo $$module | wc -w) -eq 1 || { echo "formal: no single module for $(2) in $$1/pune_hre.v" >&2; exit 1; }; \
	    source=$$(grep -l "^[[:space:]]*module[[:space:]]\+$$module\b" $$1/*.v); \
	    test $$(echo $$source | wc -w) -eq 1 || { echo "formal: no single file in $$1 defines $$module" >&2; exit 1; }; \
	    echo "formal: $(2) is $$module from $$source" >&2; \
	    awk -v name=$$module -v rename=$(3) '$$1 == "module" && index($$2, name) == 1 && $$2 !~ ("^" name "[A-Za-z0-9_]") \
	        { found = 1; sub(name, rename) } found { print } found && $$1 == "endmodule" { exit }' $$source; \
	}; \
	extract $(4)/rtl > $(4)/$(3).v; \
	extract $(PROJECT_DIR)/rtl > $(4)/frozen.v; \
	test -s $(4)/$(3).v || { echo "formal: the patched module is empty"; exit 1; }; \
	! cmp -s $(4)/$(3).v $(4)/frozen.v || { echo "formal: patch $(1) leaves the module of $(2) unchanged"; exit 1; }
endef

# SBY RUN
# $(call formal_run,NAME,MUTANT_DIR) runs formal/NAME.sby in $(FORMAL_DIR)/NAME with the mutated module in MUTANT_DIR.
define formal_run
	mkdir -p $(FORMAL_DIR)/$(1)
	cd $(FORMAL_DIR)/$(1) && start=$$(date +%s); \
	PROJECT_DIR=$(PROJECT_DIR) FORMAL_MUTANT=$(2) $(SBY) -f -j $(FORMAL_JOBS) --prefix run $(PROJECT_DIR)/formal/$(1).sby \
	    > sby.log 2>&1; status=$$?; \
	grep -E "summary: +(engine|successful|reached|failed|counterexample)|DONE" sby.log; \
	echo "formal: $(1) took $$(( $$(date +%s) - start )) s, sby exit $$status"; \
	test $$status -eq 0 || exit 1; \
	tasks=$$($(SBY) --dumptasks $(PROJECT_DIR)/formal/$(1).sby); \
	test -n "$$tasks" || exit 1; \
	for task in $$tasks; do \
	    read verdict rest < run_$$task/status || exit 1; \
	    test "$$verdict" = PASS || { echo "formal: $(1) task $$task ended $$verdict"; exit 1; }; \
	done
endef

# BANK SCHEDULER BOUNDS
# The frozen scheduler and the scheduler of mutant 22
formal-scheduler:
	$(call formal_mutant,22,u_scheduler,hre_scheduler,$(FORMAL_DIR)/scheduler_bound/mutant22)
	$(call formal_run,scheduler_bound,$(FORMAL_DIR)/scheduler_bound/mutant22)

# MULTIPLY COUNT RESET
# Miter of the frozen replay controller and the main instance's copy of mutant 30
formal-replay:
	$(call formal_mutant,30,u_replay_main,hre_replay_mutant,$(FORMAL_DIR)/replay_reset/mutant30)
	$(call formal_run,replay_reset,$(FORMAL_DIR)/replay_reset/mutant30)

# PACKER POP AT THE CORE RESET
# Miter of the write path from the acquisition port to the macros, frozen and with release 1.3's mutant 31, which
# the draw on the current RTL no longer holds
.PHONY: formal-fifo

formal-fifo:
	$(call formal_mutant,31,u_packer,hre_write_packer_mutant,$(FORMAL_DIR)/fifo_reset/mutant31)
	$(call formal_run,fifo_reset,$(FORMAL_DIR)/fifo_reset/mutant31)

# NAMED TASKS
# $(call formal_tasks,NAME,TASKS) runs the listed tasks of formal/NAME.sby in $(FORMAL_DIR)/NAME and passes only when
# each of them ends in PASS.
define formal_tasks
	mkdir -p $(FORMAL_DIR)/$(1)
	cd $(FORMAL_DIR)/$(1) && start=$$(date +%s); \
	PROJECT_DIR=$(PROJECT_DIR) $(SBY) -f -j $(FORMAL_JOBS) --prefix run $(PROJECT_DIR)/formal/$(1).sby $(2) \
	    > sby.log 2>&1; status=$$?; \
	grep -E "summary: +(engine|successful|reached|failed|counterexample)|DONE" sby.log; \
	echo "formal: $(1) took $$(( $$(date +%s) - start )) s, sby exit $$status"; \
	test $$status -eq 0 || exit 1; \
	for task in $(2); do \
	    read verdict rest < run_$$task/status || exit 1; \
	    test "$$verdict" = PASS || { echo "formal: $(1) task $$task ended $$verdict"; exit 1; }; \
	done
endef

# BAD INPUT
# $(call formal_fault,NAME,TASK,INPUT_DIR,ASSERTIONS) runs TASK of formal/NAME.sby in $(FORMAL_DIR)/NAME_TASK on the
# files in INPUT_DIR. It passes only when the task ends in FAIL with a trace and one of the failed assertions matches
# the pattern ASSERTIONS, so an error, a time-out or a pass all fail the target.
define formal_fault
	mkdir -p $(FORMAL_DIR)/$(1)_$(2)
	cd $(FORMAL_DIR)/$(1)_$(2) && start=$$(date +%s); \
	PROJECT_DIR=$(PROJECT_DIR) FORMAL_MUTANT=$(3) $(SBY) -f -j $(FORMAL_JOBS) --prefix run \
	    $(PROJECT_DIR)/formal/$(1).sby $(2) > sby.log 2>&1; status=$$?; \
	grep -E "summary: +(engine|failed|counterexample)|DONE" sby.log; \
	echo "formal: $(1) task $(2) took $$(( $$(date +%s) - start )) s, sby exit $$status"; \
	read verdict rest < run_$(2)/status || exit 1; \
	test "$$verdict" = FAIL || { echo "formal: $(1) task $(2) ended $$verdict on the bad input, which must fail"; exit 1; }; \
	test -s run_$(2)/engine_0/trace.vcd || { echo "formal: $(1) task $(2) left no counterexample trace"; exit 1; }; \
	grep -Eq "summary: +failed assertion $(1)\.($(4)) at " sby.log \
	    || { echo "formal: $(1) task $(2) failed, but on none of $(4)"; exit 1; }; \
	echo "formal: $(1) task $(2) fails on the bad input, as it must"
endef

# CONFIGURATION COPIES
# The register file and the five copies inside the block with every other unit cut away, and a stream copy that
# never loads step[11:8] as the bad input
.PHONY: formal-copies formal-copies-fault

# The sign-off's planted faults run the proof alone, since the cover task then searches to its full depth
CONFIG_COPY_TASKS ?= proof writes

formal-copies:
	$(call formal_tasks,config_copy,$(CONFIG_COPY_TASKS))

formal-copies-fault:
	mkdir -p $(FORMAL_DIR)/config_copy_fault/input
	sed '/step\[11:8\] <= cfg_data\[11:8\];/d' $(PROJECT_DIR)/rtl/hre_stream_config.v \
	    > $(FORMAL_DIR)/config_copy_fault/input/hre_stream_config.v
	! cmp -s $(PROJECT_DIR)/rtl/hre_stream_config.v $(FORMAL_DIR)/config_copy_fault/input/hre_stream_config.v \
	    || { echo "formal: no step[11:8] load found in rtl/hre_stream_config.v"; exit 1; }
	$(call formal_fault,config_copy,fault,$(FORMAL_DIR)/config_copy_fault/input,a_main|a_zoom|a_columns_main|a_columns_zoom)

# REQUEST PATH
# Miter of the release 1.3 and current schedulers with their eight banks, and of the two forms of the index. The macro
# pins other than the clocks are compared at each rising edge of the current form's port clock. The bad inputs are a
# bank whose park copy loads for the next bank's writes and an index whose port 1 is selected. formal/release_1_3.sh
# writes the release 1.3 modules.
.PHONY: formal-request formal-request-fault formal-request-fault-index

REQUEST_PATH_TASKS ?= proof reach

formal-request:
	$(call formal_tasks,request_path,$(REQUEST_PATH_TASKS))

formal-request-fault:
	mkdir -p $(FORMAL_DIR)/request_path_fault/input
	sed 's/(new_bank == BANK)/(new_bank == BANK + 1)/' $(PROJECT_DIR)/rtl/hre_bank_ram.v \
	    > $(FORMAL_DIR)/request_path_fault/input/hre_bank_ram.v
	! cmp -s $(PROJECT_DIR)/rtl/hre_bank_ram.v $(FORMAL_DIR)/request_path_fault/input/hre_bank_ram.v \
	    || { echo "formal: no park gate enable found in rtl/hre_bank_ram.v"; exit 1; }
	$(call formal_fault,request_path,fault,$(FORMAL_DIR)/request_path_fault/input,a_pins)

formal-request-fault-index:
	mkdir -p $(FORMAL_DIR)/request_path_index/input
	sed "s/\.csb1   (1'b1)/.csb1   (1'b0)/" $(PROJECT_DIR)/rtl/hre_index_ram.v \
	    > $(FORMAL_DIR)/request_path_index/input/hre_index_ram.v
	! cmp -s $(PROJECT_DIR)/rtl/hre_index_ram.v $(FORMAL_DIR)/request_path_index/input/hre_index_ram.v \
	    || { echo "formal: no tied port 1 chip select found in rtl/hre_index_ram.v"; exit 1; }
	$(call formal_fault,request_path,index,$(FORMAL_DIR)/request_path_index/input,a_index_pins)

# MACRO CLOCKS
# The gated port clocks of the eight banks and the index macro, and the bank capture registers, in functional mode.
# The bad inputs are a bank whose port 0 gate takes port 1's enable, one whose port 0 gate lacks the close-out edge,
# and an index whose port 1 gate lacks it.
.PHONY: formal-clocks formal-clocks-fault-port formal-clocks-fault-closeout formal-clocks-mutant99 \
        formal-clocks-fault-index

MACRO_CLOCK_TASKS ?= proof reach

formal-clocks:
	$(call formal_tasks,macro_clock,$(MACRO_CLOCK_TASKS))

formal-clocks-fault-port:
	mkdir -p $(FORMAL_DIR)/macro_clock_port/input
	sed 's/(p0_enable | p0_enable_last)/(p1_enable | p1_enable_last)/' $(PROJECT_DIR)/rtl/hre_bank_ram.v \
	    > $(FORMAL_DIR)/macro_clock_port/input/hre_bank_ram.v
	! cmp -s $(PROJECT_DIR)/rtl/hre_bank_ram.v $(FORMAL_DIR)/macro_clock_port/input/hre_bank_ram.v \
	    || { echo "formal: no port 0 gate enable found in rtl/hre_bank_ram.v"; exit 1; }
	$(call formal_fault,macro_clock,port,$(FORMAL_DIR)/macro_clock_port/input,a_clk0)

formal-clocks-fault-closeout:
	mkdir -p $(FORMAL_DIR)/macro_clock_closeout/input
	sed 's/(p0_enable | p0_enable_last)/(p0_enable)/' $(PROJECT_DIR)/rtl/hre_bank_ram.v \
	    > $(FORMAL_DIR)/macro_clock_closeout/input/hre_bank_ram.v
	! cmp -s $(PROJECT_DIR)/rtl/hre_bank_ram.v $(FORMAL_DIR)/macro_clock_closeout/input/hre_bank_ram.v \
	    || { echo "formal: no port 0 gate enable found in rtl/hre_bank_ram.v"; exit 1; }
	$(call formal_fault,macro_clock,closeout,$(FORMAL_DIR)/macro_clock_closeout/input,a_clk0)

# Mutant 99 of the sign-off's draw inverts p0_enable_last of u_bank5, so that bank's port 0 gate drops the close-out
# edge and passes every edge that follows one without an access. The bench did not catch it; the gate proof must.
formal-clocks-mutant99:
	$(call formal_mutant,99,u_bank5,hre_bank_ram,$(FORMAL_DIR)/macro_clock_mutant99/input)
	$(call formal_fault,macro_clock,mutant99,$(FORMAL_DIR)/macro_clock_mutant99/input,a_clk0)

formal-clocks-fault-index:
	rm -rf $(FORMAL_DIR)/macro_clock_index/input
	mkdir -p $(FORMAL_DIR)/macro_clock_index/input/rtl
	cp $(PROJECT_DIR)/rtl/hre_index_ram.v $(FORMAL_DIR)/macro_clock_index/input/rtl/
	patch -p1 -f -s -d $(FORMAL_DIR)/macro_clock_index/input < $(PROJECT_DIR)/tests/faults/index_gate_without_close_out.patch
	$(call formal_fault,macro_clock,index,$(FORMAL_DIR)/macro_clock_index/input/rtl,a_index_clk1)
