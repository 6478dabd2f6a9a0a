#!/usr/bin/env python3
# ============================================================================
# pin_activity.py
# Net activity of a gate netlist onto its pins
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--saif", required=True, help="net activity of the design, from time 0 or the window start")
parser.add_argument("--after", help="activity of the same run from the window end, taken off --saif")
parser.add_argument("--netlist", required=True)
parser.add_argument("--scope", required=True, help="instance path of the design in the activity, slash-separated")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# ----------------------------------------------------------------------------
# Activity files
# ----------------------------------------------------------------------------
ENTRY = re.compile(r"^\((\S+)((?: \(T[01XC] \d+\))+)\)$")
FIELD = re.compile(r"\((T[01XC]) (\d+)\)")


def read_activity(path, scope):
    nets = {}
    duration = None
    timescale = None
    stack = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = ENTRY.match(line)
            if match:
                if stack and stack[-1] == "(NET" and "/".join(name for name in stack[:-1]) == scope:
                    nets[unescape(match.group(1))] = {key: int(value) for key, value in FIELD.findall(match.group(2))}
            elif line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(TIMESCALE"):
                timescale = line[len("(TIMESCALE"):].rstrip(")").strip()
            elif line.startswith("(INSTANCE"):
                stack.append(unescape(line.split(None, 1)[1]))
            elif line == "(NET":
                stack.append(line)
            elif line == ")":
                if stack:
                    stack.pop()
            elif not re.match(r"^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|VENDOR|VERSION|DATE)", line):
                sys.exit(f"pin_activity: FAIL unparsed line in {path}: {line}")
    if duration is None or timescale is None:
        sys.exit(f"pin_activity: FAIL {path} has no DURATION or TIMESCALE")
    if not nets:
        sys.exit(f"pin_activity: FAIL {path} has no net under {scope}")
    return nets, duration, timescale


nets, duration, timescale = read_activity(arguments.saif, arguments.scope)
if arguments.after:
    later, later_duration, _ = read_activity(arguments.after, arguments.scope)
    duration -= later_duration
    if duration <= 0:
        sys.exit("pin_activity: FAIL the window ends before it starts")
    for name, counts in nets.items():
        if name not in later:
            sys.exit(f"pin_activity: FAIL net {name} missing from {arguments.after}")
        for key in counts:
            counts[key] -= later[name].get(key, 0)

# ----------------------------------------------------------------------------
# Netlist connections
# ----------------------------------------------------------------------------
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(" + IDENTIFIER + r")\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


instances = []
with open(arguments.netlist) as handle:
    text = handle.read()
body = text[text.index(";") + 1:text.rindex("endmodule")]
for statement in body.split(";\n"):
    statement = statement.strip()
    if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign"):
        continue
    match = INSTANCE.match(statement + ";")
    if not match:
        sys.exit(f"pin_activity: FAIL unparsed netlist statement: {statement[:120]}")
    pins = []
    for pin, target in CONNECTION.findall(match.group(3)):
        if target.startswith("{"):
            bits = [part.strip() for part in target[1:-1].split(",")]
            for index, bit in enumerate(bits):
                pins.append((f"{pin}[{len(bits) - 1 - index}]", net_name(bit)))
        elif target:
            pins.append((pin, net_name(target)))
    instances.append((net_name(match.group(2)), pins))

# ----------------------------------------------------------------------------
# Pin activity
# ----------------------------------------------------------------------------
connected = 0
missing = set()
with open(arguments.out, "w") as out:
    out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
    out.write(f"(TIMESCALE {timescale})\n(DURATION {duration})\n")
    for level in arguments.scope.split("/"):
        out.write(f"(INSTANCE {escape(level)}\n")
    out.write("(NET\n")
    for name, counts in nets.items():
        out.write(f"({escape(name)} " + " ".join(f"({key} {value})" for key, value in counts.items()) + ")\n")
    out.write(")\n")
    for instance, pins in instances:
        known = [(pin, nets[net]) for pin, net in pins if net in nets]
        missing.update(net for pin, net in pins if net not in nets and not re.match(r"\d+'[bh]", net))
        if not known:
            continue
        connected += len(known)
        out.write(f"(INSTANCE {escape(instance)}\n(NET\n")
        for pin, counts in known:
            out.write(f"({escape(pin)} " + " ".join(f"({key} {value})" for key, value in counts.items()) + ")\n")
        out.write(")\n)\n")
    out.write(")\n" * len(arguments.scope.split("/")))
    out.write(")\n")

print(f"pin_activity: {len(nets)} nets over {duration} {timescale}, {connected} pins of {len(instances)} instances, "
      f"{len(missing)} connected nets without activity")
