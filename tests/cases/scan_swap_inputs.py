#!/usr/bin/env python3
# Netlist copy with the scan inputs of two chain flops swapped

import json
import re
import sys

if len(sys.argv) != 4:
    sys.exit('usage: scan_swap_inputs.py NETLIST CHAIN_TABLE COPY')
netlist, table, copy = sys.argv[1:]
try:
    text = open(netlist).read()
    chains = {entry['chain']: entry for entry in json.load(open(table))['chains']}
except (OSError, ValueError, KeyError) as error:
    sys.exit(f'scan swap: cannot read the netlist or the chain table: {error}')

# take the tenth flop from the scan input of the first two chains
targets = []
for chain in sorted(chains)[:2]:
    names = chains[chain].get('names', [])
    if len(names) < 10:
        sys.exit(f'scan swap: chain {chain} has fewer than ten flops')
    targets.append(names[-10])


def scan_input(name):
    escaped = '\\' + name + ' ' if not re.fullmatch(r'[A-Za-z_]\w*', name) else name + ' '
    start = text.find(' ' + escaped)
    if start < 0:
        sys.exit(f'scan swap: {name} is not in {netlist}')
    end = text.index(';', start)
    pin = re.compile(r'\.SI\((\\\S+ |[^()\s]+)\)').search(text, start, end)
    if not pin:
        sys.exit(f'scan swap: {name} has no scan input')
    return pin


# swap the two nets, the later one first so the earlier offsets hold
first, second = scan_input(targets[0]), scan_input(targets[1])
for pin, net in sorted([(first, second.group(1)), (second, first.group(1))], key=lambda item: -item[0].start()):
    text = text[:pin.start(1)] + net + text[pin.end(1):]
with open(copy, 'w') as output:
    output.write(text)
print(f'scan swap: scan inputs of {targets[0]} and {targets[1]} swapped in {copy}')
