# deliberate test bug: in the placed netlist one spare flop's D input leaves its tie and reads a logic net
set -e
python3 tests/faults/layout_faults.py spare-flop-driven --netlist build/checks/netlists/3_place.v
