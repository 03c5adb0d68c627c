#!/usr/bin/env python3
# Stage result check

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


if len(sys.argv) != 5:
    fail("usage: check_stage.py LEVEL REPORT_LOG DRC_REPORT PENDING")
level, report_log, drc_report, pending = sys.argv[1:]
listed = pending_keys(pending)

# read the worst setup and hold slack of the stage report
try:
    text = open(report_log).read()
except OSError as error:
    fail(f"cannot read {report_log}: {error}")
setup = re.findall(r"^worst slack max (-?[0-9.]+)\s*$", text, re.M)
hold = re.findall(r"^worst slack min (-?[0-9.]+)\s*$", text, re.M)
if len(setup) != 1 or len(hold) != 1:
    fail(f"{report_log} holds {len(setup)} setup and {len(hold)} hold slack lines, not one of each")

# count the router's violations
try:
    drc_lines = open(drc_report).read().splitlines()
except OSError as error:
    fail(f"cannot read {drc_report}: {error}")
violations = sum(1 for line in drc_lines if "violation type" in line)
if drc_lines and violations == 0:
    fail(f"{drc_report} is not empty but holds no violation line")

# judge each figure, unless its miss is listed
failures = 0
for key, value, bad in (
    (f"flow_{level}_setup", float(setup[0]), float(setup[0]) < 0),
    (f"flow_{level}_hold", float(hold[0]), float(hold[0]) < 0),
    (f"flow_{level}_drc", violations, violations > 0),
):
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
