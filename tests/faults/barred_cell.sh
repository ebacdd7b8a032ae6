# deliberate test bug: one buf_8 of the routed netlist becomes a buf_12, which the approved list bars
set -e
netlist=build/flow/results/sky130hd/pune_hre/base/6_final.v
grep -q "sky130_fd_sc_hd__buf_8 " $netlist
sed -i "0,/sky130_fd_sc_hd__buf_8 /s//sky130_fd_sc_hd__buf_12 /" $netlist
