#!/usr/bin/env python3
"""Array Liberty for sign-off power"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.readlines()

# drop the internal power groups, keeping every timing arc
kept = []
depth = 0
dropped = 0
for line in lines:
    if depth == 0 and re.match(r"\s*internal_power\s*\(\s*\)\s*\{", line):
        depth = line.count("{") - line.count("}")
        dropped += 1
        continue
    if depth > 0:
        depth += line.count("{") - line.count("}")
        continue
    kept.append(line)

# zero the leakage, so that the plan's figure for each array is its whole power
text = re.sub(r"(cell_leakage_power\s*:\s*)[0-9.eE+-]+", r"\g<1>0.0", "".join(kept))

with open(target, "w") as handle:
    handle.write(text)
print(f"macro lib: {dropped} internal power groups dropped, leakage zeroed, {target}")
