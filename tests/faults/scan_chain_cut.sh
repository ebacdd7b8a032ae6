# deliberate test bug: one scan flop of the placed netlist takes its scan input from a constant
set -e
netlist=build/checks/netlists/3_place.v
flop='u_columns.u_control.fir_first\[1\]\$_DFF_PP0_'
grep -q "$flop" $netlist
sed -i "/$flop /,/CLK/ s/\.SCD([^()]*)/.SCD(1'b0)/" $netlist
