#!/usr/bin/env python3
# ============================================================================
# eqcheck_spares.py
# Idle spare flops set aside in a netlist copy
# ============================================================================

import re
import sys

TOKEN        = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bB][01]+|\d+|\S")
SPARE_FLOP   = re.compile(r"spare_\d+_flop")
FLOP         = re.compile(r"(SDF|DFF|ASYNC_DFF)\w*_ASAP7_75t_\w+")
PASS_THROUGH = re.compile(r"(BUF|INV|HB)\w*_ASAP7_75t_\w+")
LATCH        = re.compile(r"D[HL]L\w*_ASAP7_75t_\w+")
LOCKUP       = re.compile(r"scan_lockup_\d+")
TIE          = re.compile(r"TIE(HI|LO)\w*_ASAP7_75t_\w+")
SCAN_OUT     = re.compile(r"scan_out(\s?\[\d+\])?")

netlist_path, list_path = sys.argv[1], sys.argv[2]
text = open(netlist_path).read()


# ----------------------------------------------------------------------------
# Statements with their place in the text
# ----------------------------------------------------------------------------
def statements():
    current = []
    start = None
    for match in TOKEN.finditer(text):
        token = match.group()
        if token == "endmodule":
            current, start = [], None
        elif token == ";":
            yield current, start, match.end()
            current, start = [], None
        else:
            if start is None:
                start = match.start()
            current.append(token)


def references(tokens):
    # One connection as net bits: a name, a bit, a range, a constant or {..}
    if not tokens:
        return []
    if tokens[0] == "{":
        items, item, level = [], [], 0
        for token in tokens[1:-1]:
            if token == "," and level == 0:
                items.append(item)
                item = []
                continue
            level += {"{": 1, "}": -1}.get(token, 0)
            item.append(token)
        items.append(item)
        return [bit for item in items for bit in references(item)]
    name = tokens[0]
    space = " " if name.startswith("\\") else ""
    if len(tokens) == 4 and tokens[1] == "[":
        return [f"{name}{space}[{tokens[2]}]"]
    if len(tokens) == 6 and tokens[1] == "[":
        high, low = int(tokens[2]), int(tokens[4])
    elif len(tokens) == 1 and name in widths:
        high, low = widths[name]
    else:
        return [name]
    step = -1 if high >= low else 1
    return [f"{name}{space}[{bit}]" for bit in range(high, low + step, step)]


def written(reference):
    # An escaped name ends at white space
    return reference + " " if reference.startswith("\\") else reference


def base(reference):
    if reference.startswith("\\"):
        return reference.split(" [")[0]
    return reference.split("[")[0]


instances = []
loads = {}
assigns = []
ports = set()
widths = {}
for tokens, start, end in statements():
    keyword = tokens[0] if tokens else ""
    if keyword in ("module", ""):
        continue
    if keyword in ("input", "output", "inout", "wire"):
        names = tokens[1:]
        if names[0] == "[":
            width, names = (int(names[1]), int(names[3])), names[5:]
            widths.update((name, width) for name in names if name != ",")
        if keyword != "wire":
            ports.update(name for name in names if name != ",")
        continue
    if keyword == "assign":
        equal = tokens.index("=")
        assigns.extend(zip(references(tokens[1:equal]), references(tokens[equal + 1:])))
        continue
    master, name = tokens[0], tokens[1].lstrip("\\")
    pins = {}
    index = 3
    while index < len(tokens) - 1:
        if tokens[index] == "." and index + 2 < len(tokens) and tokens[index + 2] == "(":
            pin, level, first = tokens[index + 1], 0, index + 3
            index = first
            while tokens[index] != ")" or level:
                level += {"(": 1, ")": -1}.get(tokens[index], 0)
                index += 1
            pins[pin] = references(tokens[first:index])
        index += 1
    number = len(instances)
    instances.append((master, name, pins, start, end))
    for pin, nets in pins.items():
        for net in nets:
            loads.setdefault(net, []).append((number, pin))


# ----------------------------------------------------------------------------
# Idle test of one spare flop
# ----------------------------------------------------------------------------
# A spare flop is idle when a tie drives its data input and its outputs reach
# nothing but scan inputs and scan_out, through buffers, inverters, hold
# buffers and lockup latches. With scan_en held at 0 it then holds the tie's
# value and nothing that the proofs compare can see it.
def tie_value(number):
    master, name, pins, start, end = instances[number]
    nets = pins.get("D", [])
    if len(nets) != 1:
        return None, "D is open"
    net = nets[0]
    if net in ("1'b0", "1'b1"):
        return int(net[-1]), None
    for other, pin in loads.get(net, []):
        tie = TIE.fullmatch(instances[other][0])
        if tie and pin == tie[1][0]:
            return int(tie[1] == "HI"), None
    return None, f"D on {net}, which no tie drives"


def scan_only(number):
    master, name, pins, start, end = instances[number]
    queue = [(net, (number, pin)) for pin, nets in pins.items() if pin in ("Q", "QN") for net in nets]
    seen = set()
    while queue:
        net, source = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if base(net) in ports and not SCAN_OUT.fullmatch(net):
            return f"{net} is a port"
        for other, pin in loads.get(net, []):
            if (other, pin) == source:
                continue
            other_master, other_name = instances[other][:2]
            if pin == "SI" and FLOP.fullmatch(other_master):
                continue
            if pin == "A" and PASS_THROUGH.fullmatch(other_master):
                queue.extend((next_net, (other, "Y")) for next_net in instances[other][2].get("Y", []))
                continue
            if pin == "D" and LATCH.fullmatch(other_master) and LOCKUP.fullmatch(other_name):
                queue.extend((next_net, (other, "Q")) for next_net in instances[other][2].get("Q", []))
                continue
            return f"{net} reaches {other_name}/{pin}"
        for left, right in assigns:
            if left == net:
                return f"{net} has a second driver"
            if right == net and not SCAN_OUT.fullmatch(left):
                queue.append((left, None))
    return None


# ----------------------------------------------------------------------------
# Set aside and list
# ----------------------------------------------------------------------------
# An idle spare flop gives way to its held value on each output net, so that
# the registers pair one to one. Any other spare flop stays for the proof.
lines = []
edits = []
for number, (master, name, pins, start, end) in enumerate(instances):
    if not SPARE_FLOP.fullmatch(name):
        continue
    if not FLOP.fullmatch(master):
        lines.append(f"{name:<16} in the proof  {master} is no flip-flop")
        continue
    value, reason = tie_value(number)
    if reason is None:
        reason = scan_only(number)
    if reason is None and set(pins) - {"CLK", "D", "SE", "SI", "Q", "QN"}:
        reason = f"{master} has pins beyond CLK, D, SE, SI, Q and QN"
    if reason:
        lines.append(f"{name:<16} in the proof  {reason}")
        continue
    held = []
    for pin, level in (("Q", value), ("QN", 1 - value)):
        for net in pins.get(pin, []):
            held.append(f"assign {written(net)} = 1'b{level};")
    edits.append((start, end, "\n ".join(held)))
    outputs = ", ".join(f"{pin} {nets[0]}" for pin, nets in pins.items() if pin in ("Q", "QN") and nets) or "outputs open"
    lines.append(f"{name:<16} set aside     {outputs}, D tied to {value}")

for start, end, replacement in reversed(edits):
    text = text[:start] + replacement + text[end:]
open(netlist_path, "w").write(text)
open(list_path, "w").write("".join(line + "\n" for line in lines))
