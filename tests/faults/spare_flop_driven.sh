# deliberate test bug: in the routed layout one spare flop's D input leaves its tie and reads a logic net
set -e
python3 tests/faults/layout_faults.py spare-flop-driven --def build/flow/results/sky130hd/pune_hre/base/6_final_layout.def
