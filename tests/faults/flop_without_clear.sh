# deliberate test bug: the synthesized netlist's drop count loses the clear of one bit
set -e
netlist=build/synth/pune_hre.v
python3 checks/remove_reset.py --netlist $netlist --flop 'u_fifo.drop_gray[0]$_DFF_PP0_' -o $netlist.fault
mv $netlist.fault $netlist
