#!/usr/bin/env python3
# ============================================================================
# ahb_waits.py
# Measured AHB-Lite wait states against the committed figures
# ============================================================================

import argparse
import os
import re
import sys

MIN_PHASES = 32
FIGURE = re.compile(r"^(\w+)\s+(\w+)\s+(\d+)\s+(\d+)$")
MEASURED = re.compile(r"^AHB WAITS (\w+) (\w+) least (\d+) most (\d+) accesses (\d+) phases (\d+)$")
UNMEASURED = re.compile(r"^AHB WAITS (\w+) (\w+) none$")
END = re.compile(r"^AHB WAITS END (\w+) period_fs (\d+) phases (\d+) failures (\d+) time_ns (\d+)$")

parser = argparse.ArgumentParser()
parser.add_argument("--figures", required=True)
parser.add_argument("--phases", type=int, required=True)
parser.add_argument("--run", action="append", default=[], help="GRADE:PERIOD_FS:FOLDER")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL ahb waits{'' if message.startswith(':') else ' '}{message}")


# Committed figures
expected = {}
if not os.path.isfile(arguments.figures):
    fail(f": cannot run, {arguments.figures} is missing")
else:
    for number, line in enumerate(open(arguments.figures), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        match = FIGURE.match(text)
        if not match:
            fail(f": {arguments.figures} line {number} not understood: {line.strip()}")
            continue
        grade, kind, least, most = match.groups()
        if (grade, kind) in expected:
            fail(f": {arguments.figures} line {number} repeats {grade} {kind}")
        expected[(grade, kind)] = (int(least), int(most))
    if not expected:
        fail(f": {arguments.figures} holds no figure")
if arguments.phases < MIN_PHASES:
    fail(f": {arguments.phases} phases asked for, at least {MIN_PHASES} needed")

# Measured figures, one run for each grade
measured = {}
grades = set()
for run in arguments.run:
    grade, period, folder = run.split(":", 2)
    grades.add(grade)
    log = os.path.join(folder, "sim.log")
    status = os.path.join(folder, "status")
    if not os.path.isfile(status):
        fail(f"{grade}: cannot run, no exit status in {folder}")
    else:
        code = open(status).read().strip()
        if code == "124":
            fail(f"{grade}: the simulation ran out of time, see {log}")
        elif code != "0":
            fail(f"{grade}: the simulator ended with status {code}, see {log}")
    if not os.path.isfile(log):
        fail(f"{grade}: cannot run, {log} is missing")
        continue
    verdict = None
    for line in open(log, errors="replace"):
        line = line.rstrip("\n")
        if line.startswith("FAIL "):
            fail(f"{grade}: bench: {line[5:]}")
        if not line.startswith("AHB WAITS"):
            continue
        match = END.match(line)
        if match:
            verdict = match.groups()
            continue
        match = MEASURED.match(line)
        if match:
            name, kind, least, most, accesses, phases = match.groups()
            if name != grade:
                fail(f"{grade}: {log} reports grade {name}")
            elif int(phases) != arguments.phases:
                fail(f"{grade} {kind}: measured at {phases} of {arguments.phases} phases")
            measured[(grade, kind)] = (int(least), int(most), int(accesses))
            continue
        match = UNMEASURED.match(line)
        if match:
            fail(f"{grade} {match.group(2)}: no measurement")
            continue
        fail(f"{grade}: line not understood: {line}")
    if verdict is None:
        fail(f"{grade}: no verdict line in {log}")
        continue
    name, period_fs, phases, bench_failures, _ = verdict
    if name != grade or period_fs != period:
        fail(f"{grade}: run was grade {name} at {period_fs} fs, expected {period} fs")
    if int(phases) != arguments.phases:
        fail(f"{grade}: {phases} phases swept, expected {arguments.phases}")
    if bench_failures != "0":
        fail(f"{grade}: the bench counted {bench_failures} failures")

# Comparison, with one line for a grade that was not run or measured nothing
for grade in sorted({key[0] for key in expected}):
    count = sum(1 for key in expected if key[0] == grade)
    if grade not in grades:
        fail(f"{grade}: the grade was not run, {count} figures unchecked")
    elif not any(key[0] == grade for key in measured):
        fail(f"{grade}: no access measured, {count} figures unchecked")
for key in sorted(expected):
    grade, kind = key
    least, most = expected[key]
    if grade not in grades or not any(other[0] == grade for other in measured):
        continue
    elif key not in measured:
        fail(f"{grade} {kind}: no measurement")
    elif measured[key][:2] != (least, most):
        fail(f"{grade} {kind}: expected least {least} most {most}, "
             f"measured least {measured[key][0]} most {measured[key][1]}")
for key in sorted(set(measured) - set(expected)):
    fail(f"{key[0]} {key[1]}: measured least {measured[key][0]} most {measured[key][1]}, "
         f"but {arguments.figures} has no figure")

if failures:
    sys.exit(1)
accesses = sum(value[2] for value in measured.values())
print(f"PASS ahb waits: {len(expected)} figures in {len(grades)} grades as in {arguments.figures}, "
      f"{accesses} accesses at {arguments.phases} phases each")
