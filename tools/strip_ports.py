#!/usr/bin/env python3
# Netlist copy without some output ports

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit('usage: strip_ports.py NETLIST COPY TOP PORT...')
    netlist, copy, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    try:
        text = open(netlist).read()
    except OSError as error:
        sys.exit(f'strip ports: cannot read {netlist}: {error.strerror}')

    header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
    if not header:
        sys.exit(f'strip ports: {netlist} holds no module {top}')
    names = [name.strip() for name in header.group(1).split(',')]

    # drop each port from the header and keep its declaration as a wire
    body = text[header.end():]
    for port in ports:
        if port not in names:
            sys.exit(f'strip ports: {top} has no port {port}')
        names.remove(port)
        body, count = re.subn(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;',
                              r'\1wire\2' + port + ';', body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f'strip ports: no output declaration of {port} in {netlist}')

    layout = ',\n    '.join(names)
    result = text[:header.start()] + f'module {top} ({layout});' + body
    with open(copy, 'w') as output:
        output.write(result)
    print(f'strip ports: {copy} written without {" ".join(ports)}')


if __name__ == '__main__':
    main()
