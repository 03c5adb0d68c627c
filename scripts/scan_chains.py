#!/usr/bin/env python3
# Scan chain tracer

import argparse
import json
import re
import sys
from collections import Counter

BUFFERS = re.compile(r'^(BUF|HB|CKBUF)')
INVERTERS = re.compile(r'^(INV|CKINV)')
SCAN_FLOPS = re.compile(r'^SDFH')
PLAIN_FLOPS = re.compile(r'^(DFF|DHL|DLL|ASYNC)')
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)\s*\)')
NAME = r'(\\\S+|[A-Za-z_][\w$]*)'
STATEMENT = re.compile(r'^\s*' + NAME + r'\s+' + NAME + r'\s*\((.*)\)\s*$', re.S)
ASSIGN = re.compile(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$')
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'supply0', 'supply1'}


def fail(message):
    print(f'scan chains: {message}', file=sys.stderr)
    sys.exit(1)


def net_name(text):
    return text.strip().lstrip('\\')


def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    body = re.search(r'\bmodule\s+' + re.escape(top) + r'\b(.*?)\bendmodule\b', text, re.S)
    if not body:
        fail(f'{path} holds no module {top}')

    # collect each instance's pins, and the driver of every net
    instances = {}
    drivers = {}
    for statement in body.group(1).split(';')[1:]:
        assign = ASSIGN.match(statement)
        if assign:
            drivers[net_name(assign.group(1))] = ('assign', net_name(assign.group(2)))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name = match.group(1), net_name(match.group(2))
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            if net.startswith('{'):
                bits = [net_name(bit) for bit in net[1:-1].split(',')]
                for index, bit in enumerate(reversed(bits)):
                    pins[f'{pin}[{index}]'] = bit
            else:
                pins[pin] = net_name(net)
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in ('Y', 'QN', 'Q', 'CON', 'SN') or pin.startswith('scan_out['):
                drivers.setdefault(net, (name, pin))
    return instances, drivers


def trace(chain, instances, drivers, blocks):
    net = f'scan_out[{chain}]'
    flops = []
    inverted = False
    seen = set()
    while True:
        port = re.fullmatch(r'scan_in\[(\d+)\]', net)
        if port:
            return {'chain': chain, 'source': int(port.group(1)), 'flops': len(flops),
                    'inverted': inverted, 'names': flops}
        if net in seen:
            return {'chain': chain, 'error': f'loops back to net {net}', 'flops': len(flops)}
        seen.add(net)
        if net not in drivers:
            return {'chain': chain, 'error': f'breaks at net {net}, which has no driver', 'flops': len(flops)}
        name, pin = drivers[net]
        if name == 'assign':
            net = pin
            continue
        cell, pins = instances[name]
        if BUFFERS.match(cell):
            net = pins.get('A', '')
        elif INVERTERS.match(cell):
            net = pins.get('A', '')
            inverted = not inverted
        elif SCAN_FLOPS.match(cell) and pin == 'QN':
            flops.append(name)
            net = pins.get('SI', '')
            inverted = not inverted
        elif cell in blocks and pin.startswith('scan_out['):
            inner = blocks[cell].get(int(pin[9:-1]), {'error': 'is not traced'})
            if 'error' in inner:
                return {'chain': chain, 'error': f'passes through {name} at {pin}, which {inner["error"]}',
                        'flops': len(flops)}
            flops.extend(f'{name}/{flop}' for flop in inner['names'])
            inverted ^= inner['inverted']
            net = pins.get(f'scan_in[{inner["source"]}]', '')
        else:
            return {'chain': chain, 'error': f'passes through {name} ({cell}, pin {pin})', 'flops': len(flops)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--top', required=True)
    parser.add_argument('--chains', required=True, help='first:count')
    parser.add_argument('--limit', type=int, default=600)
    parser.add_argument('--block', action='append', default=[], help='CELL=TABLE of a hardened block')
    parser.add_argument('--table', required=True)
    arguments = parser.parse_args()

    blocks = {}
    for block in arguments.block:
        cell, table = block.split('=', 1)
        try:
            entries = json.load(open(table))['chains']
        except (OSError, ValueError, KeyError) as error:
            fail(f'cannot read the chain table {table}: {error}')
        blocks[cell] = {entry['chain']: entry for entry in entries}

    instances, drivers = read_netlist(arguments.netlist, arguments.top)
    scan_flops = {name for name, (cell, pins) in instances.items() if SCAN_FLOPS.match(cell)}
    print(f'scan chains: {arguments.netlist}: {len(instances)} instances, {len(scan_flops)} scan flops')
    plain = Counter(cell for cell, pins in instances.values() if PLAIN_FLOPS.match(cell))
    for cell, number in sorted(plain.items()):
        print(f'scan chains: {number} {cell} without scan')

    # trace each chain back from its scan output
    first, count = (int(value) for value in arguments.chains.split(':'))
    results = [trace(chain, instances, drivers, blocks) for chain in range(first, first + count)]
    problems = []
    on_chains = set()
    print(f'{"chain":>6} {"flops":>6} {"inverted":>9}  source')
    for result in results:
        if 'error' in result:
            problems.append(f'chain {result["chain"]} {result["error"]}, after {result["flops"]} flops')
            print(f'{result["chain"]:>6} {result["flops"]:>6} {"-":>9}  broken')
            continue
        print(f'{result["chain"]:>6} {result["flops"]:>6} {str(result["inverted"]).lower():>9}  scan_in[{result["source"]}]')
        if result['source'] != result['chain']:
            problems.append(f'chain {result["chain"]} starts at scan_in[{result["source"]}]')
        inner = [name for name in result['names'] if '/' not in name]
        if len(inner) > arguments.limit:
            problems.append(f'chain {result["chain"]} has {len(inner)} flops, over {arguments.limit}')
        if inner and len(inner) != result['flops']:
            problems.append(f'chain {result["chain"]} runs through a block and through {len(inner)} flops of its own')
        for name in inner:
            if name in on_chains:
                problems.append(f'{name} is on more than one chain')
            on_chains.add(name)

    # count the scan flops that no chain reaches
    loose = scan_flops - on_chains
    if loose:
        problems.append(f'{len(loose)} scan flops are on no chain, such as {sorted(loose)[0]}')

    with open(arguments.table, 'w') as table:
        json.dump({'netlist': arguments.netlist, 'chains': results}, table)
    with open(arguments.table.rsplit('.', 1)[0] + '.txt', 'w') as lengths:
        for result in results:
            lengths.write(f'{result["chain"]} {result["flops"]} {int(result.get("inverted", False))}\n')

    longest = max(result['flops'] for result in results)
    for problem in problems:
        print(f'scan chains: FAIL {problem}')
    if problems:
        sys.exit(1)
    print(f'scan chains: PASS, {count} chains, {len(on_chains)} flops of the netlist, longest {longest}')


if __name__ == '__main__':
    main()
