PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/tools/tools.mk

# DESIGN
export DESIGN_NAME = pune_hre
export DESIGN_NICKNAME = pune_hre
export PLATFORM = sky130hd
export WORK_HOME = $(PROJECT_DIR)/build/flow
export FLOW_VARIANT ?= base
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export VERILOG_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/pune_hre.sdc
export PUNE_HRE_SDC = $(SDC_FILE)
# The flow times mode func with scan_en left free, so that it gets a buffer tree and shift paths get hold repair
export SIGNOFF_MODE = func
export TEST_PORTS = free
export NUM_CORES = 8

# CELLS
# The approved subset is built from the installed Liberty by flow/cell_list.py
DONT_USE_FILE = $(PROJECT_DIR)/build/flow/dont_use.txt
ifeq ($(wildcard $(DONT_USE_FILE)),)
$(error $(DONT_USE_FILE) is missing: run flow/cell_list.py first)
endif
export DONT_USE_CELLS += $(shell grep -v "^#" $(DONT_USE_FILE))

# MACROS
# Run-time copies of the SRAM views made by flow/macro_views.py
VIEWS_DIR = $(PROJECT_DIR)/build/flow/views
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(VIEWS_DIR)/$(name)_TT_1p8V_25C.lib)
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(VIEWS_DIR)/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(name).gds)

# CORNERS
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
# Pins are placed by the footprint hook, right after the rows are made. They are fixed, so the flow's own pin
# placer finds none left to place.
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
# With a halo the macro placer puts soft blockages round the fixed macros that fill the channels and the south
# strip. The halos come from the row cuts of the tap step instead.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# PLACEMENT
# The plan holds every region to 60% of cell density, and at 45% utilization of the free core the placer needs that
# room in the spine and the band; at 0.50 it spread the spine's logic into the channels and margins.
export PLACE_DENSITY ?= 0.60
# Timing-driven placement only weights nets and leaves the netlist alone. Buffers that it inserted before the cells
# had spread were put where there was room, in the margins 700 um from their loads, and their wires overflowed the
# channels (31,964 tracks at 3.777 mm2 against 5,876 without them).
export GPL_KEEP_OVERFLOW = 0
# Ports are buffered by the hook ahead of global placement, which puts each buffer into its logic's region
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_post.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
# The SRAMs' capture registers are moved to their dout pins ahead of the repair after placement
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/capture_place.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/resize_post.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place_pre.tcl
# Repairs leave a margin below the slew and load limits for what routing adds to the estimates. At 30% a few
# long nets in the spine still broke the slew limit after routing.
export SLEW_MARGIN = 50
export CAP_MARGIN = 30

# CLOCK TREE
# Timing is repaired in the hook after the tree, once the SDC has been read again on the built tree
export SKIP_CTS_REPAIR_TIMING = 1
# Sign-off allows 150 ps on clock pins at the typical corner, so the tree aims at 190 ps at the slow one (at 200 ps
# two register file pins reached 150.2 ps). Its default skew bound is a tenth of the period, which left 0.97 ns
# between core registers at the slow corner.
# The trunks (the upper half of the levels) get a non-default rule with wider spacing, which reserves tracks for
# them in the spine. A leaf spans at most 100 um: axi_clk has few sinks in the spine, and one leaf took the copies'
# gates over 650 um of it, routed 3,476 um and gave them 1.28 ns of slew and 0.83 ns of port skew (trial t25).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 0.19 -max_skew 0.4 -apply_ndr half \
    -sink_clustering_max_diameter 100
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl

# ROUTING
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
# Clock nets may take met1 and met2 where met3 and met4 are full. On met3 and met4 alone, trunks of release 3.1's
# first layouts went round whole banks where the spine's met4 and the channels' met3 were taken: a level-4 trunk of
# core_clk ran 1,920 um between two pins, and a capture gate's trunk 1,813 um over the index, at 1.08 ns of slew.
export MIN_CLK_ROUTING_LAYER = met1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_pre.tcl
# Antennas are repaired in the hook after global routing, with a margin
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/detail_route_pre.tcl
# Nets in violations that detailed routing left are routed again, then repair on extracted wires
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_knots.tcl
# Nets that still break an antenna rule are routed again on the routed database, read afresh ahead of the filler
# cells
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/route_antennas.tcl

# FINISHING
# Metal fill goes to the kit's fill layers through the run-time copy of the layout technology file, which the
# make file gives on the command line because the platform sets its own
export USE_FILL = 1
export POST_DENSITY_FILL_TCL = $(PROJECT_DIR)/flow/fill_post.tcl

# TIMING
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.1
