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
