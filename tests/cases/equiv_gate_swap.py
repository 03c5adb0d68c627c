#!/usr/bin/env python3
# Netlist copy with one gate changed

import re
import sys

if len(sys.argv) != 3:
    sys.exit('usage: equiv_gate_swap.py NETLIST COPY')
netlist, copy = sys.argv[1], sys.argv[2]
try:
    text = open(netlist).read()
except OSError as error:
    sys.exit(f'gate swap: cannot read {netlist}: {error.strerror}')

# turn the first two-input AND into an OR of the same drive and flavour
gate = re.search(r'^(\s*)AND2(x\d+_ASAP7_75t_\w+)\s+(\S+)', text, re.M)
if not gate:
    sys.exit(f'gate swap: {netlist} has no two-input AND')
changed = f'{gate.group(1)}OR2{gate.group(2)} {gate.group(3)}'
with open(copy, 'w') as output:
    output.write(text[:gate.start()] + changed + text[gate.end():])
print(f'gate swap: {gate.group(3)} changed from AND2{gate.group(2)} to OR2{gate.group(2)} in {copy}')
