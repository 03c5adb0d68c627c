#!/usr/bin/env python3
# DEF copy with SLVT cells or signal wires on M8

import re
import sys

if len(sys.argv) != 4 or sys.argv[1] not in ('slvt', 'm8'):
    sys.exit('usage: spoil_def.py slvt|m8 DEF COPY')
kind, source, copy = sys.argv[1:]

section = None
changed = 0
seen = 0
try:
    with open(source) as reader, open(copy, 'w') as writer:
        for line in reader:
            words = line.split()
            if words[:1] in (['COMPONENTS'], ['NETS']):
                section = words[0]
            elif words[:2] in (['END', 'COMPONENTS'], ['END', 'NETS']):
                section = None

            # every second LVT logic cell becomes its SLVT twin, which has the same footprint
            if kind == 'slvt' and section == 'COMPONENTS' and len(words) > 2 and words[0] == '-':
                master = words[2]
                if master.endswith('_ASAP7_75t_L') and not re.match(r'(TAPCELL|FILLER|DECAP)', master):
                    seen += 1
                    if seen % 2:
                        line = line.replace(f' {master} ', f' {master[:-1]}SL ', 1)
                        changed += 1

            # every M6 wire of a signal net moves up to M8
            if kind == 'm8' and section == 'NETS' and ' M6 (' in line:
                line, count = re.subn(r'\b(ROUTED|NEW) M6 \(', r'\1 M8 (', line)
                changed += count

            writer.write(line)
except OSError as error:
    sys.exit(f'spoil_def: {error}')

if not changed:
    sys.exit(f'spoil_def: nothing to change in {source}')
print(f'spoil_def: {copy} written from {source}, {changed} {"cells" if kind == "slvt" else "wires"} changed')
