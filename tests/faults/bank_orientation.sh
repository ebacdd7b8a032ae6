# deliberate test bug: bank 0 of the west column is placed unmirrored in the routed layout
set -e
layout=build/flow/results/sky130hd/pune_hre/base/6_final_layout.def
grep -q "u_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( [0-9]* [0-9]* ) FN ;" $layout
sed -i "s/\(u_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/" $layout
