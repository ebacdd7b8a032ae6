# HAND-OFF VIEWS
# Built from a routed layout and the sign-off's parasitics. The defaults are this checkout's own results, and
# each input can be pointed elsewhere (HANDOFF_RESULTS=... HANDOFF_PARASITICS=...).
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_VIEWS ?= $(PROJECT_DIR)/build/flow/views
HANDOFF_PARASITICS ?= $(PROJECT_DIR)/build/signoff/full/parasitics
HANDOFF_DONT_USE ?= $(DONT_USE_LIST)
HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff
HANDOFF_JOBS ?= 4

HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = func shift
HANDOFF_WORK = $(HANDOFF_DIR)/work

# The SDC is written in OpenROAD itself, which the sign-off times with, so that each port budget refers to the
# register that the sign-off chose. The router writes the abstract, the netlists and the models from its database.
HANDOFF_TIMER ?= openroad
HANDOFF_STA ?= sta

HANDOFF_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    $(HANDOFF_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(HANDOFF_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
HANDOFF_SRAM_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
handoff_libs = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(HANDOFF_SRAM_LIBS)

HANDOFF_FILES = $(HANDOFF_DIR)/gds/pune_hre.gds $(HANDOFF_DIR)/lef/pune_hre.lef \
    $(HANDOFF_DIR)/netlist/pune_hre.v $(HANDOFF_DIR)/netlist/pune_hre.pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/pune_hre_$(corner).lib $(HANDOFF_DIR)/lib/pune_hre_shift_$(corner).lib \
        $(HANDOFF_DIR)/latency/pune_hre_$(corner).txt $(HANDOFF_DIR)/spef/pune_hre_$(corner).spef \
        $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/pune_hre_$(mode)_$(corner).sdc)) \
    $(HANDOFF_DIR)/cells/cell_list.py $(HANDOFF_DIR)/cells/dont_use.txt

.PHONY: handoff handoff-views handoff-check

# Every view is made anew, so that none stays from other inputs
handoff:
	rm -rf $(HANDOFF_DIR)
	@for file in $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.def $(HANDOFF_RESULTS)/pune_hre.gds \
	    $(HANDOFF_DONT_USE) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARASITICS)/$(corner).spef); do \
	    test -f $$file || { echo "handoff: $$file is missing (make signoff builds it)"; exit 1; }; done
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) -j$(HANDOFF_JOBS) handoff-views
	@echo "handoff: views of $(HANDOFF_RESULTS) in $(HANDOFF_DIR)"

handoff-views: $(HANDOFF_FILES)

# LAYOUT AND CELL LIST
$(HANDOFF_DIR)/gds/pune_hre.gds: $(HANDOFF_RESULTS)/pune_hre.gds
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/cells/cell_list.py: $(PROJECT_DIR)/flow/cell_list.py
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/cells/dont_use.txt: $(HANDOFF_DONT_USE)
	mkdir -p $(dir $@)
	cp $< $@

# ABSTRACT AND NETLISTS
$(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/blockages.txt $(HANDOFF_DIR)/netlist/pune_hre.v $(HANDOFF_DIR)/netlist/pune_hre.pg.v &: \
    $(HANDOFF_RESULTS)/6_final.odb $(PROJECT_DIR)/flow/handoff_layout.tcl
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_DIR)/netlist
	ODB_FILE=$< ABSTRACT_OUT=$(HANDOFF_WORK)/abstract.lef BLOCKAGE_OUT=$(HANDOFF_WORK)/blockages.txt \
	    NETLIST_OUT=$(HANDOFF_DIR)/netlist/pune_hre.v POWER_NETLIST_OUT=$(HANDOFF_DIR)/netlist/pune_hre.pg.v \
	    $(OPENROAD_EXE) -threads 1 -no_splash -exit $(PROJECT_DIR)/flow/handoff_layout.tcl \
	    > $(HANDOFF_WORK)/layout.log 2>&1 || (tail -20 $(HANDOFF_WORK)/layout.log; exit 1)

$(HANDOFF_DIR)/lef/pune_hre.lef: $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/blockages.txt $(PROJECT_DIR)/flow/handoff_lef.py
	mkdir -p $(dir $@)
	python3 $(PROJECT_DIR)/flow/handoff_lef.py --input $< --blockages $(HANDOFF_WORK)/blockages.txt --output $@

# PARASITICS
$(HANDOFF_DIR)/spef/pune_hre_%.spef: $(HANDOFF_PARASITICS)/%.spef
	mkdir -p $(dir $@)
	cp $< $@

# CONSTRAINTS BY MODE AND CORNER
# The func session also reports the insertion delay of each clock at that corner
define handoff_sdc
$(HANDOFF_DIR)/sdc/pune_hre_$(1)_$(2).sdc $(if $(filter func,$(1)),$(HANDOFF_DIR)/latency/pune_hre_$(2).txt) &: \
    $(HANDOFF_RESULTS)/6_final.def $(HANDOFF_PARASITICS)/$(2).spef $(PROJECT_DIR)/constraints/pune_hre.sdc \
    $(PROJECT_DIR)/flow/handoff_sdc.tcl
	mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/latency $(HANDOFF_WORK)
	LEF_FILES="$(HANDOFF_LEFS)" LIB_FILES="$(call handoff_libs,$(2))" DEF_FILE=$(HANDOFF_RESULTS)/6_final.def \
	    SPEF_FILE=$(HANDOFF_PARASITICS)/$(2).spef CONSTRAINTS=$(PROJECT_DIR)/constraints/pune_hre.sdc MODE=$(1) \
	    SDC_OUT=$(HANDOFF_DIR)/sdc/pune_hre_$(1)_$(2).sdc \
	    LATENCY_OUT=$(if $(filter func,$(1)),$(HANDOFF_DIR)/latency/pune_hre_$(2).txt) \
	    $(HANDOFF_TIMER) -threads 1 -no_splash -exit $(PROJECT_DIR)/flow/handoff_sdc.tcl \
	    > $(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 || (tail -20 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; exit 1)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# TIMING MODELS
# One session a mode and corner, from that mode's constraints at that corner. The func models keep the names
# that integration already uses, and the shift models carry the mode in both the file and the library name.
# The timer settings that make the router time arcs as the sign-off does come from tools/ (HANDOFF_MODEL_SETTINGS).
handoff_model_name = pune_hre_$(if $(filter func,$(1)),,$(1)_)$(2)

define handoff_model
$(HANDOFF_DIR)/lib/$(call handoff_model_name,$(1),$(2)).lib: $(HANDOFF_DIR)/sdc/pune_hre_$(1)_$(2).sdc \
    $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_PARASITICS)/$(2).spef $(PROJECT_DIR)/flow/handoff_model.tcl \
    $(HANDOFF_MODEL_SETTINGS)
	mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_WORK)
	ODB_FILE=$(HANDOFF_RESULTS)/6_final.odb LIB_FILES="$(call handoff_libs,$(2))" SPEF_FILE=$(HANDOFF_PARASITICS)/$(2).spef \
	    SDC_FILE=$$< TIMER_SETTINGS=$(HANDOFF_MODEL_SETTINGS) LIBRARY_NAME=$(call handoff_model_name,$(1),$(2)) LIBERTY_OUT=$$@ \
	    VIEW_SDC_OUT=$(HANDOFF_WORK)/model_$(1)_$(2).sdc \
	    $(OPENROAD_EXE) -threads 1 -no_splash -exit $(PROJECT_DIR)/flow/handoff_model.tcl \
	    > $(HANDOFF_WORK)/model_$(1)_$(2).log 2>&1 || (tail -20 $(HANDOFF_WORK)/model_$(1)_$(2).log; exit 1)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_model,$(mode),$(corner)))))

# OWN CHECKS OF THE VIEWS
# Each model against the routed netlist at its corner under its own mode's constraints, and the abstract against
# a DEF written from the final database, which keeps the keep-out's routing blockages
HANDOFF_MODEL_CHECKS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    handoff-check-$(mode)-$(corner)))
.PHONY: $(HANDOFF_MODEL_CHECKS)

define handoff_model_check
handoff-check-$(1)-$(2):
	cd $(PROJECT_DIR) && python3 flow/check_timing_model.py \
	    --liberty $(HANDOFF_DIR)/lib/$(call handoff_model_name,$(1),$(2)).lib --netlist $(HANDOFF_DIR)/netlist/pune_hre.v \
	    --spef $(HANDOFF_DIR)/spef/pune_hre_$(2).spef --sdc $(HANDOFF_DIR)/sdc/pune_hre_$(1)_$(2).sdc \
	    --work $(HANDOFF_WORK)/check_$(1)_$(2) --timer $(HANDOFF_STA) \
	    --lib $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(2).lib $(addprefix --lib ,$(HANDOFF_SRAM_LIBS))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_check,$(mode),$(corner)))))

handoff-check: handoff
	cd $(PROJECT_DIR) && status=0; \
	$(MAKE) --no-print-directory -k -j$(HANDOFF_JOBS) $(HANDOFF_MODEL_CHECKS) || status=1; \
	python3 flow/check_abstract.py --lef $(HANDOFF_DIR)/lef/pune_hre.lef --def $(HANDOFF_RESULTS)/6_final_layout.def \
	    || status=1; \
	exit $$status
