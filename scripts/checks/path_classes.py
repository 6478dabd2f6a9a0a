#!/usr/bin/env python3
# ============================================================================
# path_classes.py
# Failing setup endpoints of a sign-off run, by path class
# ============================================================================
"""Reads the endpoint facts (sta.tsv) that a sign-off timing run wrote for one
mode and corner and prints a table of the endpoints that miss setup, by path
class: count, worst slack and total negative slack in ps. The first class
whose endpoint or startpoint pattern matches takes the endpoint. An endpoint
that no class takes fails the run, so that no miss goes uncounted."""

import argparse
import re
import sys

PORT = r"[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?"

CLASSES = {
    "split_tree": [
        ("Stage 1 filter", r"^(u_stage1\.|u_schedule\.|antenna_)", None),
        ("Stage 2 and 3 filters", r"^g_stage\[[23]\]\.g_flop\.u_stage\.(?!g_history)", None),
        ("History read and write-back", r"^g_stage\[[2-6]\]\.[a-z_]+\.u_stage\.(g_history|g_bank|captured|capture_|write_)", None),
        ("Stage 4 to 6 filters", r"^g_stage\[[4-6]\]\.[a-z_]+\.u_stage\.", None),
        ("Select map and merge", r"^(u_select|u_merge)[.\[]", None),
        ("Link register", r"^link_", None),
        ("Ports, configuration and status", r"^(" + PORT + r"|config_|status_|stat_|reset_n|cfg_)", r"^" + PORT + r"$"),
    ],
    "nzega_chn": [
        ("Output stage with chan_ready", r"^(u_output\.|chan_)", r"^chan_ready$"),
        ("Antenna registers", r"^antenna[0-3]_", r"^ant[0-3]_"),
        ("Link into the FIFOs", r"^u_fifo[0-3]\.", r"^u_tree[0-3]/link_"),
        ("Arbiter", r"^u_arbiter\.", None),
        ("NCO phase step and forwarding", r"^u_nco\.(step_|u_phase_ram|phase)", None),
        ("Pending frequency word", r"^u_nco\.(u_freq_ram|pending|stale|enabled|freq)", None),
        ("Table lookup and fold", r"^u_nco\.", None),
        ("Mixer", r"^u_mixer\.", None),
        ("Status counters", r"^u_counters\.", None),
        ("Crossings", r"^(u_crossing\.|u_ahb\.u_|u_dsp_reset_sync)", r"^(dsp_rst_n|hresetn)$"),
        ("AHB-Lite", r"^(u_ahb\.|h[a-z]+)", r"^h[a-z]+(\[[0-9]+\])?$"),
        ("Port and scan paths", r"^(u_tree[0-3]/|scan_|" + PORT + r"$)", r"^" + PORT + r"$"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(CLASSES))
    parser.add_argument("--facts", required=True, help="sta.tsv of one mode and corner")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    classes = [(name, re.compile(end), re.compile(start) if start else None)
               for name, end, start in CLASSES[args.level]]
    figures = {name: [] for name, _, _ in classes}
    unclassified = []
    timed = 0
    try:
        lines = open(args.facts).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL path classes: cannot run, {error}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
            continue
        if len(fields) != 7:
            sys.exit(f"FAIL path classes: unparsed line in {args.facts}: {line}")
        timed += 1
        slack = float(fields[4]) * 1000.0
        if slack >= 0:
            continue
        end, start = fields[5], fields[6]
        for name, end_pattern, start_pattern in classes:
            if end_pattern.search(end) or (start_pattern and start_pattern.search(start)):
                figures[name].append(slack)
                break
        else:
            unclassified.append((slack, end, start))
    if not timed:
        sys.exit(f"FAIL path classes: {args.facts} holds no setup endpoint")

    print(f"Failing setup endpoints, {args.title}.")
    print()
    rows = [("Path class", "Endpoints", "Worst ps", "Total ps")]
    for name, _, _ in classes:
        slacks = figures[name]
        if slacks:
            rows.append((name, str(len(slacks)), f"{min(slacks):.1f}", f"{sum(slacks):.1f}"))
        else:
            rows.append((name, "0", "", ""))
    every = [slack for slacks in figures.values() for slack in slacks]
    rows.append(("All classes", str(len(every)), f"{min(every):.1f}" if every else "",
                 f"{sum(every):.1f}" if every else ""))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    if unclassified:
        for slack, end, start in sorted(unclassified):
            print(f"FAIL path classes: {end} from {start} ({slack:.1f} ps) is in no class", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
