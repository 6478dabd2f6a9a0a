#!/usr/bin/env python3
# ============================================================================
# eqcheck_verdict.py
# One verdict line from an equivalence report
# ============================================================================

import json
import re
import sys

label, folder, status = sys.argv[1], sys.argv[2], int(sys.argv[3])


def fail(text, notes=()):
    print(f"FAIL {label}: {text}")
    for note in notes:
        print(note)
    sys.exit(1)


# Spare flops of the netlist copy, as eqcheck_spares.py listed them
try:
    lines = open(f"{folder}/spares.txt").read().splitlines()
except OSError as error:
    fail(f"cannot run, no list of spare flops in {folder} ({error!r})")
entries = [re.fullmatch(r"(\S+)\s+(set aside|in the proof)\s+(.*)", line) for line in lines]
if None in entries:
    fail(f"cannot run, {folder}/spares.txt has a line that is not read: {lines[entries.index(None)]!r}")
set_aside = [entry[1] for entry in entries if entry[2] == "set aside"]
in_proof = [f"{entry[1]} ({entry[3]})" for entry in entries if entry[2] == "in the proof"]
notes = [f"{label}: spare flops set aside ({len(set_aside)}): {' '.join(set_aside) or 'none'}"]
if in_proof:
    notes.append(f"{label}: spare flops left in the proof ({len(in_proof)}): {'; '.join(in_proof)}")
spares = f", {len(set_aside)} spare flop{'' if len(set_aside) == 1 else 's'} set aside"

try:
    report = json.load(open(f"{folder}/report.json"))
    golden = next(design for design in report["designs"] if design["role"] == "golden")
    candidate = next(design for design in report["designs"] if design["role"] == "candidate")
    points = golden["compare_points"]
    comparison = report["comparison"]
    total = points["collected"]
    compared = comparison["compare_points_compared"]
    differences = comparison["differences_found"]
    seconds = report["resources"]["wall_s"]
    threads = report["resources"]["hardware_threads"]
except (OSError, ValueError, KeyError, StopIteration) as error:
    fail(f"cannot run, no readable report in {folder} (exit {status}, {error!r})", notes)

# Points left aside on either side are never counted as proved
left_out = points["one_sided"] + candidate["compare_points"]["one_sided"] + sum(points["skipped"].values())
open_points = points["open"] + points["broken"] + points["agreed_open"]
timing = f"{seconds:.0f} s at {threads} threads"

if status == 0 and report["verdict"] == "EQUIVALENT":
    proved = compared - open_points
    if proved != total or left_out:
        fail(f"{proved} proved, {total - proved} undecided, 0 failed of {total} points ({timing}), "
             f"{left_out} left out{spares}", notes)
    print(f"PASS {label}: {proved} proved, 0 undecided, 0 failed of {total} points ({timing}){spares}")
    print("\n".join(notes))
    sys.exit(0)

why = report["why"] or report["verdict"]
if status not in (1, 2):
    fail(f"cannot run, exit {status}: {why}", notes)

# A failing or unfinished run proves nothing, so every point that is not
# shown to differ counts as undecided
failed = differences
more = " or more" if comparison["differences_truncated"] else ""
fail(f"0 proved, {total - failed} undecided, {failed}{more} failed of {total} points ({timing}), "
     f"exit {status}: {why}{spares}", notes)
