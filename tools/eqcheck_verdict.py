#!/usr/bin/env python3
# ============================================================================
# eqcheck_verdict.py
# One verdict line from an equivalence report
# ============================================================================

import json
import sys

label, folder, status = sys.argv[1], sys.argv[2], int(sys.argv[3])


def fail(text):
    print(f"FAIL {label}: {text}")
    sys.exit(1)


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
    fail(f"cannot run, no readable report in {folder} (exit {status}, {error!r})")

# Points left aside on either side are never counted as proved
left_out = points["one_sided"] + candidate["compare_points"]["one_sided"] + sum(points["skipped"].values())
open_points = points["open"] + points["broken"] + points["agreed_open"]
timing = f"{seconds:.0f} s at {threads} threads"

if status == 0 and report["verdict"] == "EQUIVALENT":
    proved = compared - open_points
    if proved != total or left_out:
        fail(f"{proved} proved, {total - proved} undecided, 0 failed of {total} points ({timing}), "
             f"{left_out} left out")
    print(f"PASS {label}: {proved} proved, 0 undecided, 0 failed of {total} points ({timing})")
    sys.exit(0)

why = report["why"] or report["verdict"]
if status not in (1, 2):
    fail(f"cannot run, exit {status}: {why}")

# A failing or unfinished run proves nothing, so every point that is not
# shown to differ counts as undecided
failed = differences
more = " or more" if comparison["differences_truncated"] else ""
fail(f"0 proved, {total - failed} undecided, {failed}{more} failed of {total} points ({timing}), "
     f"exit {status}: {why}")
