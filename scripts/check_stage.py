#!/usr/bin/env python3
# Stage result check

import argparse
import re
import sys


def fail(message):
    print(f"stage check: FAIL {message}")
    sys.exit(1)


def pending_keys(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    except FileNotFoundError:
        pass
    return keys


# Read the worst setup and hold slack of a stage report, which must hold exactly
# one line of each.
def read_slack(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    setup = re.findall(r"^worst slack max (-?[0-9.]+)\s*$", text, re.M)
    hold = re.findall(r"^worst slack min (-?[0-9.]+)\s*$", text, re.M)
    if len(setup) != 1 or len(hold) != 1:
        fail(f"{path} holds {len(setup)} setup and {len(hold)} hold slack lines, not one of each")
    try:
        return float(setup[0]), float(hold[0])
    except ValueError:
        fail(f"{path} holds a slack that is not a number ({setup[0]}, {hold[0]})")


parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("report_log")
parser.add_argument("drc_report")
parser.add_argument("pending")
parser.add_argument("--shift", metavar="REPORT", help="stage report timed with the shift constraints")
try:
    arguments = parser.parse_args()
except SystemExit:
    fail("usage: check_stage.py LEVEL REPORT_LOG DRC_REPORT PENDING [--shift SHIFT_REPORT]")
level = arguments.level
listed = pending_keys(arguments.pending)

# read the slack of each mode
figures = []
setup, hold = read_slack(arguments.report_log)
print(f"stage check: {level} functional slack from {arguments.report_log}")
figures += [(f"flow_{level}_setup", setup, setup < 0), (f"flow_{level}_hold", hold, hold < 0)]
if arguments.shift:
    shift_setup, shift_hold = read_slack(arguments.shift)
    print(f"stage check: {level} shift slack from {arguments.shift}")
    figures += [(f"flow_{level}_shift_setup", shift_setup, shift_setup < 0),
                (f"flow_{level}_shift_hold", shift_hold, shift_hold < 0)]

# count the router's violations
try:
    drc_lines = open(arguments.drc_report).read().splitlines()
except OSError as error:
    fail(f"cannot read {arguments.drc_report}: {error}")
violations = sum(1 for line in drc_lines if "violation type" in line)
if drc_lines and violations == 0:
    fail(f"{arguments.drc_report} is not empty but holds no violation line")
figures.append((f"flow_{level}_drc", violations, violations > 0))

# judge each figure, unless its miss is listed
failures = 0
for key, value, bad in figures:
    if not bad:
        verdict = "PASS"
    elif key in listed:
        verdict = "OPEN (listed in signoff/pending)"
    else:
        verdict = "FAIL"
        failures += 1
    print(f"stage check: {key} = {value} {verdict}")

if failures:
    fail(f"{failures} unlisted misses at {level}")
print(f"stage check: PASS {level}")
