PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/tools/tools.mk

FLOW_CONFIG = $(PROJECT_DIR)/flow/config.mk
FLOW_VARIANT ?= base
FLOW_RESULTS = $(PROJECT_DIR)/build/flow/results/sky130hd/pune_hre/$(FLOW_VARIANT)
FLOW_MAKE = $(MAKE) --no-print-directory -C $(PROJECT_DIR)/build/flow -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG)
DEF_WRITER = $(OPENROAD_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl

.PHONY: cells views synth floorplan place place-report picture layout-check

# CELL LIST AND MACRO VIEWS
cells: $(DONT_USE_LIST)
views: $(PROJECT_DIR)/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

$(DONT_USE_LIST): $(PROJECT_DIR)/flow/cell_list.py
	cd $(PROJECT_DIR) && python3 flow/cell_list.py --output $@

$(PROJECT_DIR)/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef: $(PROJECT_DIR)/flow/macro_views.py
	cd $(PROJECT_DIR) && python3 flow/macro_views.py --output $(dir $@)

# SYNTHESIS
RTL_FILES := $(shell cd $(PROJECT_DIR) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(RTL_LIST): $(PROJECT_DIR)/design.json
	mkdir -p $(dir $@)
	cd $(PROJECT_DIR) && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@

$(SYNTH_NETLIST): $(RTL_LIST) $(DONT_USE_LIST) $(TOOLS_DIR)/synth.tcl $(PROJECT_DIR)/constraints/pune_hre.sdc $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
	cd $(PROJECT_DIR) && $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

synth: $(SYNTH_NETLIST)
	cd $(PROJECT_DIR) && $(SYNTH_CMD) units > $(SYNTH_DIR)/units.log 2>&1 || (tail -20 $(SYNTH_DIR)/units.log; exit 1)
	cat $(SYNTH_DIR)/unit_counts.txt

# FLOORPLAN AND PLACEMENT
# Each stage leaves its database, and a DEF for the sign-off and for OpenROAD
floorplan: cells views $(SYNTH_NETLIST)
	$(FLOW_MAKE) floorplan
	ODB_FILE=$(FLOW_RESULTS)/2_floorplan.odb DEF_FILE=$(FLOW_RESULTS)/2_floorplan.def $(DEF_WRITER)

place: floorplan
	$(FLOW_MAKE) place
	ODB_FILE=$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb DEF_FILE=$(FLOW_RESULTS)/3_1_place_gp_skip_io.def $(DEF_WRITER)
	ODB_FILE=$(FLOW_RESULTS)/3_place.odb DEF_FILE=$(FLOW_RESULTS)/3_place.def $(DEF_WRITER)

layout-check:
	cd $(PROJECT_DIR) && python3 flow/check_layout.py --def $(FLOW_RESULTS)/3_place.def

# TIMING AT PLACEMENT
place-report:
	$(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_report_placed REPORT_DIR=$(PROJECT_DIR)/build/flow/placed/$(FLOW_VARIANT)

# PICTURE
picture:
	DEF_FILE=$(FLOW_RESULTS)/3_place.def IMAGE_FILE=$(PROJECT_DIR)/build/flow/placed/$(FLOW_VARIANT)/layout_placed.png \
	    QT_QPA_PLATFORM=offscreen openroad -exit $(PROJECT_DIR)/flow/picture.tcl
