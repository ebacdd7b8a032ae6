# deliberate test bug: in the routed layout one functional flop reads its own Q at SCD and its chain closes around it
set -e
python3 tests/faults/layout_faults.py off-chain --def build/flow/results/sky130hd/pune_hre/base/6_final_layout.def
