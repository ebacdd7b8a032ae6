# deliberate test bug: in the placed netlist one functional flop reads its own Q at SCD and its chain closes around it
set -e
python3 tests/faults/layout_faults.py off-chain --netlist build/checks/netlists/3_place.v
