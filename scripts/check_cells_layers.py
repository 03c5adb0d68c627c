#!/usr/bin/env python3
# Threshold voltage share and routed layers

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 28.0
TOP_LAYER = {"slice": "M6", "top": "M7"}
POWER_LAYERS = ("M8", "M9")
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

# Taps, fill and decaps carry no logic, and macros are counted at their own level.
LEFT_OUT = {"BLOCK", "CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP"}

failures = 0


def report(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures += 1


def give_up(detail):
    print(f"FAIL read: {detail}")
    print("check_cells_layers: stopped")
    sys.exit(1)


def read_lefs(paths):
    layers = []
    classes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            give_up(f"cannot read LEF {path}: {error}")
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
                layers.append(name)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            found = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
            classes[name] = found.group(1) if found else "CORE"
    return layers, classes


# Each routing statement of the NETS section starts with a layer and goes on with
# points, vias and patches. A wire is two points in a row, and a RECT patch is metal too.
def routed_shapes(statement, counts):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if not words:
        return
    layer = words[0]
    points = 0
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            points += 1
            if points >= 2:
                counts[layer] += 1
            index = close + 1
        elif word == "RECT":
            counts[layer] += 1
            index = words.index(")", index) + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word in ("TAPER", "VIRTUAL"):
            points = 0
            index += 1
        else:
            # A via moves the wire to its other layer, which the statement does not
            # name, so wires after it are counted apart and fail.
            layer = f"{layer} after {word}"
            points = 1
            index += 1


def read_def(path):
    components = Counter()
    counts = Counter()
    nets = 0
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        give_up(f"cannot read DEF {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = "components"
                continue
            if words[0] == "NETS":
                section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "components" and words[0] == "-":
                if len(words) < 3:
                    give_up(f"component line not understood: {line.strip()}")
                components[words[2]] += 1
            elif section == "nets":
                statement += words
                if statement[-1] != ";":
                    continue
                nets += 1
                text = " ".join(statement[:-1])
                statement = []
                for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", text)[1:]:
                    part = re.split(r"\s\+\s", part)[0]
                    routed_shapes(part, counts)
    if not components:
        give_up(f"{path} has no COMPONENTS section")
    return components, counts, nets


parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=sorted(TOP_LAYER), required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell and macro LEFs")
arguments = parser.parse_args()

print(f"check_cells_layers: reading {arguments.def_path} ({arguments.level})")
layers, classes = read_lefs(arguments.lef)
if not layers:
    give_up("the LEFs define no routing layer")
components, counts, nets = read_def(arguments.def_path)

# count the flavors
flavors = Counter()
left_out = Counter()
unknown = []
for master, count in components.items():
    if master not in classes:
        unknown.append(master)
        continue
    if classes[master] in LEFT_OUT or classes[master].startswith("PAD"):
        left_out[classes[master]] += count
        continue
    found = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    if not found or found.group(1) not in FLAVORS:
        unknown.append(master)
        continue
    flavors[FLAVORS[found.group(1)]] += count
if unknown:
    report("flavors", False, f"{len(unknown)} masters with no LEF or no flavor: {' '.join(sorted(unknown)[:5])}")
total = sum(flavors.values())
print(f"  cells counted: {total} ({', '.join(f'{name} {flavors[name]}' for name in ('LVT', 'SLVT', 'RVT'))})")
print(f"  left out: {', '.join(f'{count} {name.lower()}' for name, count in sorted(left_out.items())) or 'none'}")
if total == 0:
    report("slvt", False, "no standard cell to count")
else:
    share = 100.0 * flavors["SLVT"] / total
    report("slvt", share <= SLVT_LIMIT,
           f"{share:.1f}% of {total} standard cells are SLVT (at most {SLVT_LIMIT:.0f}%; taps, fill, decaps and macros left out)")

# count the wires by layer
ceiling = TOP_LAYER[arguments.level]
if ceiling not in layers:
    give_up(f"the technology LEF has no layer {ceiling}")
above = layers[layers.index(ceiling) + 1:]
print(f"  {nets} nets; wire segments by layer: "
      + (", ".join(f"{layer} {counts[layer]}" for layer in layers if counts[layer]) or "none"))
strange = sorted(set(counts) - set(layers))
high = {layer: counts[layer] for layer in above if counts[layer]}
power = {layer: counts[layer] for layer in POWER_LAYERS if counts[layer]}
if strange:
    report("layers", False, f"wires on layers that the LEF does not route: {' '.join(strange)}")
elif sum(counts.values()) == 0:
    report("layers", False, "the NETS section holds no routing")
else:
    faults = [f"{count} segments on {layer}" for layer, count in high.items()]
    report("layers", not high,
           "; ".join(faults) + f" (signals end at {ceiling})" if high
           else f"{sum(counts.values())} signal segments, none above {ceiling}")
    report("power layers", not power,
           "; ".join(f"{count} signal segments on {layer}" for layer, count in power.items()) if power
           else f"no signal wire on {' or '.join(POWER_LAYERS)}")

if failures:
    print(f"check_cells_layers: {failures} checks failed")
    sys.exit(1)
print("check_cells_layers: all checks passed")
