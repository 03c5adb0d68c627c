#!/usr/bin/env python3
# DEF copy with one signal wire on a reserved M7 track

import re
import sys

if len(sys.argv) != 3:
    sys.exit('usage: m7_reserved_wire.py DEF COPY')
source, copy = sys.argv[1:]

# The kept M7 patterns start one and two pitches past the first reserved track.
tracks = []
section = None
net = None
moved = None
wire = re.compile(r'^(\s*(?:\+ ROUTED|NEW) M7 \( )(\d+)( \d+ \) \( \* \d+ \)(?: ;)?\s*)$')
try:
    with open(source) as reader, open(copy, 'w') as writer:
        for line in reader:
            words = line.split()
            if words[:1] == ['TRACKS'] and words[1] == 'X' and words[-2:] == ['M7', ';']:
                tracks.append((int(words[2]), int(words[6])))
            elif words[:1] == ['NETS']:
                section = 'NETS'
            elif words[:2] == ['END', 'NETS']:
                section = None
            elif section == 'NETS' and words[:1] == ['-']:
                net = words[1]

            # move the first straight M7 wire of a signal net from the first kept
            # track after a reserved one onto that reserved track
            found = wire.match(line) if section == 'NETS' and moved is None else None
            if found and len(tracks) == 2:
                start = min(tracks)[0]
                step = tracks[0][1]
                x = int(found.group(2))
                if (x - start) % step == 0:
                    moved = (net, x, x - step // 3)
                    line = f'{found.group(1)}{moved[2]}{found.group(3)}'
            writer.write(line)
except OSError as error:
    sys.exit(f'm7_reserved_wire: {error}')

if len(tracks) != 2:
    sys.exit(f'm7_reserved_wire: {source} has {len(tracks)} M7 X track patterns, not two')
if moved is None:
    sys.exit(f'm7_reserved_wire: no straight M7 signal wire to move in {source}')
print(f'm7_reserved_wire: {copy} written from {source}, the M7 wire of net {moved[0]} moved from '
      f'x = {moved[1]} to the reserved track at x = {moved[2]}')
