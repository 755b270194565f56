#!/bin/sh
# deliberate test bug: ties the enable input of every scan_out gate high in the final netlist,
# so the chain ends no longer pass through scan_en
set -e
netlist="${1:-build/operand_gather/6_final.v}"
perl -0pi -e "s/(AND2x\w+_ASAP7_75t_\w+\s+scan_out_gate_\d+\s*\([^;]*?\.B\()[^)]*\)/\${1}1'b1)/g" "$netlist"
grep -q "\.B(1'b1)" "$netlist"
