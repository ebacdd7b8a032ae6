# deliberate test bug: the synthesized netlist's AXI write response valid loses its clear
set -e
netlist=build/synth/pune_hre.v
python3 checks/remove_reset.py --netlist $netlist --flop 'u_regfile.bvalid$_DFFE_PP0P_' -o $netlist.fault
mv $netlist.fault $netlist
