PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/tools/tools.mk

FLOW_CONFIG = $(PROJECT_DIR)/flow/config.mk
FLOW_VARIANT ?= base
FLOW_RESULTS = $(PROJECT_DIR)/build/flow/results/sky130hd/pune_hre/$(FLOW_VARIANT)
# The platform sets the layout technology file, so the run-time copy is given on the command line
FLOW_MAKE = $(MAKE) --no-print-directory -C $(PROJECT_DIR)/build/flow -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
    KLAYOUT_TECH_FILE=$(PROJECT_DIR)/build/flow/views/sky130hd.lyt
DEF_WRITER = $(OPENROAD_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl

.PHONY: cells views synth floorplan place place-report picture layout-check layout layout-picture signoff clock-check power-sources record release

# LIBRARIES FOR OWN TIMING SESSIONS
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIBS = $(PROJECT_DIR)/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $(PROJECT_DIR)/build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SLOW_LIBS = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
FAST_LIBS = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)
TYPICAL_LIBS = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)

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
	cd $(PROJECT_DIR) && python3 flow/check_layout.py --def $(FLOW_RESULTS)/3_place.def --synth $(SYNTH_NETLIST)

# TIMING AT PLACEMENT
# Two trial global routes of the placed database, on the stock basis and on the flow's, with their overflow in
# placed_overflow.txt
PLACED_DIR = $(PROJECT_DIR)/build/flow/placed/$(FLOW_VARIANT)
FLOW_LOGS = $(PROJECT_DIR)/build/flow/logs/sky130hd/pune_hre/$(FLOW_VARIANT)

place-report:
	$(FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_report_placed REPORT_DIR=$(PLACED_DIR)
	cd $(PROJECT_DIR) && python3 tools/trial_overflow.py --log $(FLOW_LOGS)/3_report_placed.log --output $(PLACED_DIR)/placed_overflow.txt

# PICTURE
picture:
	DEF_FILE=$(FLOW_RESULTS)/3_place.def IMAGE_FILE=$(PROJECT_DIR)/build/flow/placed/$(FLOW_VARIANT)/layout_placed.png \
	    QT_QPA_PLATFORM=offscreen openroad -exit $(PROJECT_DIR)/flow/picture.tcl

# ROUTED LAYOUT AND GDS
# The flow's final DEF leaves out the keep-out's routing blockages, so the layout check reads a DEF written from
# the final database. Port shapes are copied from the pin to the drawing datatype, so that wires at the chip
# level end on metal.
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FINAL_GDS = $(FLOW_RESULTS)/pune_hre.gds
CHECK_DIR = $(PROJECT_DIR)/build/flow/checks/$(FLOW_VARIANT)
MACRO_LEFS = $(PROJECT_DIR)/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
    $(PROJECT_DIR)/build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef

layout: cells views $(SYNTH_NETLIST)
	$(FLOW_MAKE) finish
	ODB_FILE=$(FLOW_RESULTS)/6_final.odb DEF_FILE=$(FLOW_RESULTS)/6_final_layout.def $(DEF_WRITER)
	cd $(PROJECT_DIR) && python3 flow/gds_pins.py --input $(FLOW_RESULTS)/6_final.gds --output $(FINAL_GDS)

# The README's picture: drawn at 2 um a pixel, then cut to 32 colours to stay under 300 KB
layout-picture:
	mkdir -p $(PROJECT_DIR)/build/flow/placed/$(FLOW_VARIANT)
	DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$(PROJECT_DIR)/build/flow/placed/$(FLOW_VARIANT)/layout_final.png PICTURE_RESOLUTION=2.0 \
	    QT_QPA_PLATFORM=offscreen openroad -exit $(PROJECT_DIR)/flow/picture.tcl
	convert $(PROJECT_DIR)/build/flow/placed/$(FLOW_VARIANT)/layout_final.png -colors 32 $(PROJECT_DIR)/doc/layout.png
	test $$(stat -c %s $(PROJECT_DIR)/doc/layout.png) -lt 307200

# SIGN-OFF
# Every result is rebuilt from the sources: cell list, macro views, synthesis and the flow to GDS. The sign-off
# command then runs whole, and the project's own checks after it, each of which fails the target.
# SIGNOFF_ARGS=--record renews the figures in runs/signoff.csv.
SIGNOFF_ARGS ?=

# Feed points of the supplies for the drop analysis, from the routed grid. The committed file is compared with the
# routed layout's at every sign-off.
POWER_SOURCES = $(PROJECT_DIR)/signoff/pune_hre.sources.toml

power-sources:
	cd $(PROJECT_DIR) && python3 flow/power_sources.py --def $(FINAL_DEF) --output $(POWER_SOURCES)

signoff:
	rm -rf $(PROJECT_DIR)/build/flow/views $(DONT_USE_LIST) $(SYNTH_NETLIST) $(FLOW_RESULTS) \
	    $(PROJECT_DIR)/build/flow/logs/sky130hd/pune_hre/$(FLOW_VARIANT) \
	    $(PROJECT_DIR)/build/flow/reports/sky130hd/pune_hre/$(FLOW_VARIANT) \
	    $(PROJECT_DIR)/build/flow/objects/sky130hd/pune_hre/$(FLOW_VARIANT) $(CHECK_DIR)
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) layout
	mkdir -p $(CHECK_DIR)
	cd $(PROJECT_DIR) && status=0; \
	python3 flow/power_sources.py --def $(FINAL_DEF) --output $(CHECK_DIR)/power_sources.toml || status=1; \
	cmp -s $(CHECK_DIR)/power_sources.toml $(POWER_SOURCES) || { echo "FAIL power sources: $(POWER_SOURCES) differs from the routed grid's, regenerate it with 'make power-sources'"; status=1; }; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	mkdir -p $(CLOCK_PARASITICS) && cp build/signoff/full/parasitics/ss_100C_1v60.spef \
	    build/signoff/full/parasitics/ff_n40C_1v95.spef build/signoff/full/parasitics/tt_025C_1v80.spef \
	    $(CLOCK_PARASITICS)/ || status=1; \
	python3 flow/check_hold_buffers.py --def $(FINAL_DEF) || status=1; \
	python3 flow/check_cells.py --netlist $(FLOW_RESULTS)/6_final.v --dont-use $(DONT_USE_LIST) || status=1; \
	python3 flow/check_layout.py --def $(FLOW_RESULTS)/6_final_layout.def --synth $(SYNTH_NETLIST) || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) clock-check || status=1; \
	if [ -f tools/checks.mk ]; then \
	    $(MAKE) --no-print-directory -C $(PROJECT_DIR) scan-shift || status=1; \
	    $(MAKE) --no-print-directory -C $(PROJECT_DIR) four-state || status=1; \
	    $(MAKE) --no-print-directory -C $(PROJECT_DIR) scan-shift-routed || status=1; \
	    $(MAKE) --no-print-directory -C $(PROJECT_DIR) four-state-routed || status=1; \
	    $(MAKE) --no-print-directory -C $(PROJECT_DIR) random-start-synth || status=1; \
	    $(MAKE) --no-print-directory -C $(PROJECT_DIR) random-start-routed || status=1; \
	    $(MAKE) --no-print-directory -C $(PROJECT_DIR) random-start-fault || status=1; \
	else \
	    echo "FAIL scan-shift, four-state, random-start: tools/checks.mk is missing"; status=1; \
	fi; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) formal || status=1; \
	exit $$status

# Clock skew, insertion delay, the copies' skew and the SRAM clock pins' slew on the sign-off's extraction. make
# signoff keeps a copy of the three corners' parasitics beside the checks, since a copy of the build for a planted
# fault leaves out the sign-off's own folders.
CLOCK_PARASITICS = $(CHECK_DIR)/parasitics

clock-check:
	mkdir -p $(CHECK_DIR)
	cd $(PROJECT_DIR) && MACRO_LEFS="$(MACRO_LEFS)" SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	    TYPICAL_LIB_FILES="$(TYPICAL_LIBS)" python3 flow/check_clocks.py --def $(FINAL_DEF) \
	    --slow-spef $(CLOCK_PARASITICS)/ss_100C_1v60.spef --fast-spef $(CLOCK_PARASITICS)/ff_n40C_1v95.spef \
	    --typical-spef $(CLOCK_PARASITICS)/tt_025C_1v80.spef --report $(CHECK_DIR)/clock_latency.txt

# RELEASE
# After make signoff: the sign-off's run that writes its figures to runs/signoff.csv, then its release bars, which
# compare the figures with that record, then the hand-off views and their checks
record:
	cd $(PROJECT_DIR) && signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/record

release:
	cd $(PROJECT_DIR) && status=0; \
	signoff run $(SIGNOFF_CONFIG) --release --out build/signoff/release || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) handoff-check || status=1; \
	exit $$status
