# deliberate test bug: the routed layout loses the spare group whose absence leaves a logic cell farthest from a group
set -e
python3 tests/faults/layout_faults.py group-removed --def build/flow/results/sky130hd/pune_hre/base/6_final_layout.def \
    --synth build/synth/pune_hre.v
