include = ["signoff/pune_hre.limits.toml", "signoff/pune_hre.sources.toml"]
design = "design.json"

# The flow's variant; trial layouts are judged with -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/synth/pune_hre.v"
def = "build/flow/results/sky130hd/pune_hre/$variant/6_final.def"
# Port shapes copied to the drawing datatype by flow/gds_pins.py
gds = "build/flow/results/sky130hd/pune_hre/$variant/pune_hre.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pune_hre.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pune_hre.sdc"]

# MACROS
# Run-time copies of the LEF with antenna gate areas on the inputs, made by flow/macro_views.py
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["u_bank*.u_macro/addr0*", "u_bank*.u_macro/addr1*", "u_bank*.u_macro/wmask0*",
        "u_index.u_macro/addr0*", "u_index.u_macro/addr1*", "u_index.u_macro/wmask0*"]
reason = "the SRAM views state 0.04 ns on address and mask pins, which no cell meets; the SDC's 0.75 ns limit holds instead"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]",
         "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "registers are 32-bit words at byte addresses whose two low bits are ignored, and no register has a bit above 27"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after the first placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
reason = "FIFO pointers in Gray code into two-stage synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.drop_gray"]
reason = "drop count in Gray code into a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*"]
reason = "FIFO words, read only behind the synchronised write pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "acq_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports into a reset synchroniser in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "acq_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, and the resets are held inactive while the chains shift"

# PLANTED FAULTS OF THE OWN CHECKS
# Each own check of make signoff runs here on a copy with one bad input, as make signoff gives it its inputs
[[fault]]
name = "netlist_flop_without_clear"
build = "sh tests/faults/flop_without_clear.sh"
needs = ["build/synth/pune_hre.v"]
command = "make -s random-start-no-reset NO_RESET_NETLIST=build/synth/pune_hre.v"
says = "fails (exit"

[[fault]]
name = "netlist_response_without_clear"
build = "sh tests/faults/response_without_clear.sh"
needs = ["build/synth/pune_hre.v"]
command = "make -s four-state-netlist FOUR_STATE_NETLIST=build/synth/pune_hre.v"
says = "BENCH FAIL"

[[fault]]
name = "copy_without_step_load"
patch = "tests/faults/config_copy_step.patch"
command = "make -s formal-copies CONFIG_COPY_TASKS=proof"
says = "failed assertion config_copy.a_"

[[fault]]
name = "park_copy_of_next_bank"
patch = "tests/faults/request_path_next_bank.patch"
command = "make -s formal-request REQUEST_PATH_TASKS=proof"
says = "failed assertion request_path.a_"

[[fault]]
name = "gate_without_close_out"
patch = "tests/faults/gate_without_close_out.patch"
command = "make -s formal-clocks MACRO_CLOCK_TASKS=proof"
says = "failed assertion macro_clock.a_"

[[fault]]
name = "routed_barred_cell"
build = "sh tests/faults/barred_cell.sh"
needs = ["build/flow/results/sky130hd/pune_hre/base/6_final.v", "build/flow/dont_use.txt"]
command = "python3 flow/check_cells.py --netlist build/flow/results/sky130hd/pune_hre/base/6_final.v --dont-use build/flow/dont_use.txt"
says = "FAIL disallowed cell sky130_fd_sc_hd__buf_12"

[[fault]]
name = "bank_unmirrored"
build = "sh tests/faults/bank_orientation.sh"
needs = ["build/flow/results/sky130hd/pune_hre/base/6_final_layout.def", "build/synth/pune_hre.v"]
command = "python3 flow/check_layout.py --def build/flow/results/sky130hd/pune_hre/base/6_final_layout.def --synth build/synth/pune_hre.v"
says = "FAIL bank orientation"

# The spare cells and the chains in the routed layout: the group whose loss leaves a logic cell farthest from the
# others is removed, one spare flop's D input reads a logic net, and one functional flop leaves its chain
[[fault]]
name = "spare_group_removed"
build = "sh tests/faults/spare_group_removed.sh"
needs = ["build/flow/results/sky130hd/pune_hre/base/6_final_layout.def", "build/synth/pune_hre.v"]
command = "python3 flow/check_layout.py --def build/flow/results/sky130hd/pune_hre/base/6_final_layout.def --synth build/synth/pune_hre.v"
says = "FAIL spare distance"

[[fault]]
name = "spare_flop_driven"
build = "sh tests/faults/spare_flop_driven.sh"
needs = ["build/flow/results/sky130hd/pune_hre/base/6_final_layout.def", "build/synth/pune_hre.v"]
command = "python3 flow/check_layout.py --def build/flow/results/sky130hd/pune_hre/base/6_final_layout.def --synth build/synth/pune_hre.v"
says = "FAIL spare ties"

[[fault]]
name = "flop_off_chain"
build = "sh tests/faults/flop_off_chain.sh"
needs = ["build/flow/results/sky130hd/pune_hre/base/6_final_layout.def", "build/synth/pune_hre.v"]
command = "python3 flow/check_layout.py --def build/flow/results/sky130hd/pune_hre/base/6_final_layout.def --synth build/synth/pune_hre.v"
says = "FAIL scan coverage"

# The chains' simulation builds for about five minutes, so these run with the release bars, after make signoff
# has written the placed netlist
[[fault]]
name = "netlist_spare_flop_driven"
build = "sh tests/faults/netlist_spare_flop_driven.sh"
needs = ["build/checks/netlists/3_place.v"]
command = "python3 checks/scan_shift.py --netlist build/checks/netlists/3_place.v --work build/checks/scan_shift/fault --threads 4"
says = "scan_shift: FAIL spare ties"
release = true

[[fault]]
name = "netlist_flop_off_chain"
build = "sh tests/faults/netlist_flop_off_chain.sh"
needs = ["build/checks/netlists/3_place.v"]
command = "python3 checks/scan_shift.py --netlist build/checks/netlists/3_place.v --work build/checks/scan_shift/fault --threads 4"
says = "scan_shift: FAIL chain coverage"
release = true

[[fault]]
name = "scan_chain_cut"
build = "sh tests/faults/scan_chain_cut.sh"
needs = ["build/checks/netlists/3_place.v"]
command = "python3 checks/scan_shift.py --netlist build/checks/netlists/3_place.v --work build/checks/scan_shift/fault --threads 4"
says = "scan_shift: FAIL"
release = true

# The clock check reads the copy of the sign-off's parasitics that make signoff keeps for it, so this one runs with
# the release bars
[[fault]]
name = "copy_clock_late"
build = "sh tests/faults/copy_clock_late.sh"
needs = ["build/flow/checks/base/parasitics/ss_100C_1v60.spef", "build/flow/checks/base/parasitics/ff_n40C_1v95.spef",
         "build/flow/checks/base/parasitics/tt_025C_1v80.spef", "build/flow/results/sky130hd/pune_hre/base/6_final.def"]
command = "make -s clock-check"
says = "FAIL copy u_zoom_config"
release = true
