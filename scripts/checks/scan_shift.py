#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain trace, shift bench and its verdict
# ============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)\b")
SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL|^DHL")
MUX_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
EXTRA_CYCLES = 96


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
class Level:
    """One module of the netlist with its nets' loads and drivers."""

    def __init__(self, module, modules, chains_of):
        self.module = module
        self.loads = {}
        self.cells = {}
        self.alias = {}
        for left, right in module.assigns:
            self.alias.setdefault(right, []).append(left)
        for cell, name, pins in module.instances:
            inner = modules.get(cell)
            bits = netlist.connections(module, pins, inner)
            self.cells[name] = (cell, bits)
            for pin, net in bits.items():
                self.loads.setdefault(net, []).append((name, pin))
        self.chains_of = chains_of

    def sinks(self, net, inversions, seen):
        """Chain sinks reached from net through buffers and inverters."""
        found = []
        if net in seen:
            return found
        seen.add(net)
        # Only a scan output ends a chain; a functional output may share a
        # chain flop's net
        if net.split("[")[0] == "scan_out" and self.module.directions.get("scan_out") == "output":
            found.append(("port", net, inversions))
        for other in self.alias.get(net, []):
            found.extend(self.sinks(other, inversions, seen))
        for name, pin in self.loads.get(net, []):
            cell, bits = self.cells[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif cell in self.chains_of and pin.startswith("scan_in["):
                found.append(("block", (name, pin), inversions))
            elif LATCH.match(cell) and pin == "D":
                found.append(("latch", name, inversions))
            elif name.endswith("_scan_mux") and pin == "B2":
                # A flop without a scan twin takes the chain through an AND-OR mux
                for flop, flop_pin in self.loads.get(bits["Y"], []):
                    if MUX_FLOP.match(self.cells[flop][0]) and flop_pin == "D":
                        found.append(("muxed", flop, inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                flip = 1 if INVERTER.match(cell) else 0
                found.extend(self.sinks(bits["Y"], inversions ^ flip, seen))
        return found

    def trace(self, port_bit, out_prefix):
        """Follow one chain from a scan input bit to a scan output bit."""
        length = 0
        inversions = 0
        flops = []
        net = port_bit
        while True:
            sinks = self.sinks(net, 0, set())
            if len(sinks) != 1:
                kinds = ", ".join(f"{kind} {where}" for kind, where, _ in sinks) or "nothing"
                return None, f"after {length} flops the chain net {net} reaches {kinds}"
            kind, where, flip = sinks[0]
            inversions ^= flip
            if kind == "port":
                if not where.startswith(out_prefix + "["):
                    return None, f"chain ends on port {where}"
                return {"length": length, "inversions": inversions, "out": where, "flops": flops}, None
            if kind == "flop":
                cell, bits = self.cells[where]
                length += 1
                inversions ^= 1
                flops.append(where)
                net = bits["QN"]
            elif kind == "latch":
                cell, bits = self.cells[where]
                net = bits["Q"]
            elif kind == "muxed":
                cell, bits = self.cells[where]
                length += 1
                flops.append(where)
                if "QN" in bits:
                    inversions ^= 1
                    net = bits["QN"]
                else:
                    net = bits["Q"]
            else:
                name, pin = where
                cell, bits = self.cells[name]
                chain = self.chains_of[cell].get(pin.replace("scan_in", "scan_out"))
                if chain is None:
                    return None, f"block {name} has no traced chain from {pin}"
                if chain["in"] != pin:
                    return None, f"block {name} chain {pin} leaves on {chain['in']}"
                length += chain["length"]
                inversions ^= chain["inversions"]
                flops.extend(f"{name}/{flop}" for flop in chain["flops"])
                net = bits[pin.replace("scan_in", "scan_out")]
            if net is None:
                return None, f"after {length} flops the chain has no output net"


def trace_level(modules, top, chains_of):
    level = Level(modules[top], modules, chains_of)
    result = {}
    problems = []
    for bit in netlist.port_bits(modules[top], "scan_in"):
        chain, problem = level.trace(bit, "scan_out")
        if problem:
            problems.append(f"{bit}: {problem}")
            continue
        chain["in"] = bit
        result[chain["out"]] = chain
    # Every scan flop sits in exactly one chain
    chained = {flop for chain in result.values() for flop in chain["flops"]
               if "/" not in flop}
    all_flops = {name for name, (cell, _) in level.cells.items() if SCAN_FLOP.match(cell)}
    loose = sorted(all_flops - chained)
    return result, problems, loose


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
def write_bench(module, path, cycles, chains):
    clocks = [port for port in module.ports if port.endswith("clk")]
    held_high = [port for port in module.ports
                 if re.search(r"rst_n$|resetn$", port) or port in ("scan_en", "test_mode")]
    lines = ["// Generated by scripts/checks/scan_shift.py", "`timescale 1ns/1ps",
             "module scan_shift_tb;"]
    for port in module.ports:
        width = module.widths.get(port)
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "logic" if module.directions[port] == "input" else "wire"
        lines.append(f"  {kind} {vector}{port};")
    lines.append("  logic [31:0] pattern [0:%d];" % (chains - 1))
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in module.ports))
    lines.append("  );")
    lines.append("  integer cycle;")
    lines.append("  integer chain;")
    lines.append("  initial begin")
    for port in module.ports:
        if module.directions[port] != "input" or port == "scan_in":
            continue
        value = "'1" if port in held_high else "'0"
        lines.append(f"    {port} = {value};")
    lines.append("    scan_in = '0;")
    lines.append("    for (chain = 0; chain < %d; chain = chain + 1) pattern[chain] = 32'h1 + 32'h9E3779B9 * (chain + 1);" % chains)
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("      #5;")
    lines.append("      for (chain = 0; chain < %d; chain = chain + 1) begin" % chains)
    lines.append("        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};")
    lines.append("        scan_in[chain] = pattern[chain][0];")
    lines.append("      end")
    lines.append('      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);')
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append("      #5;")
    lines.append("    end")
    lines.append('    $display("SHIFT END");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    for path in arguments.netlist + arguments.block:
        if not os.path.isfile(path):
            sys.exit(f"scan_shift: FAIL cannot run, missing netlist {path}")
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    models = [os.path.join(kit, name) for name in KIT_MODELS]
    for path in models + arguments.models:
        if not os.path.isfile(path):
            sys.exit(f"scan_shift: FAIL cannot run, missing model {path}")

    # Blocks first, so that the level can step over their chains
    chains_of = {}
    report = {"blocks": {}}
    for path in arguments.block:
        modules = netlist.read([path])
        for name, module in modules.items():
            if "scan_in" not in module.ports:
                continue
            chains, problems, loose = trace_level(modules, name, {})
            chains_of[name] = chains
            report["blocks"][name] = {"chains": chains, "problems": problems, "loose": loose}
    modules = netlist.read(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"scan_shift: FAIL cannot run, no module {arguments.top} in the netlist")
    chains, problems, loose = trace_level(modules, arguments.top, chains_of)
    report.update({"top": arguments.top, "chains": chains, "problems": problems, "loose": loose})
    for chain in chains.values():
        chain["flops"] = len(chain["flops"])
    for block in report["blocks"].values():
        for chain in block["chains"].values():
            chain["flops"] = len(chain["flops"])
    width = len(netlist.port_bits(modules[arguments.top], "scan_in"))
    longest = max([chain["length"] for chain in chains.values()] + [1])
    if problems:
        # A broken chain has no known length, so shift for the whole flop count
        longest = max(longest, sum(1 for _, (cell, _) in Level(modules[arguments.top], modules, chains_of).cells.items()
                                   if SCAN_FLOP.match(cell)))
    report["cycles"] = 2 * longest + EXTRA_CYCLES
    report["width"] = width
    json.dump(report, open(os.path.join(arguments.out, "chains.json"), "w"), indent=1)

    # Simulation inputs: netlist copies on the RVT models, whose function is
    # that of every flavour
    files = []
    for index, path in enumerate(arguments.block + arguments.netlist):
        copy = os.path.join(arguments.out, f"rvt{index}_{os.path.basename(path)}")
        text = open(path).read()
        open(copy, "w").write(FLAVOUR.sub("_ASAP7_75t_R", text))
        files.append(copy)
    bench = os.path.join(arguments.out, "scan_shift_tb.sv")
    write_bench(modules[arguments.top], bench, report["cycles"], width)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for path in models + arguments.models + files + [bench]:
            handle.write(os.path.abspath(path) + "\n")
    print(f"scan_shift: {len(chains)} of {width} chains traced, {len(loose)} scan flops outside them, "
          f"{report['cycles']} shift cycles")


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def judge(arguments):
    report = json.load(open(os.path.join(arguments.out, "chains.json")))
    label = arguments.label
    failures = []
    if not os.path.isfile(arguments.log):
        print(f"FAIL scan shift {label}: cannot run, no simulation log {arguments.log}")
        return 1
    inputs, outputs = [], []
    ended = False
    for line in open(arguments.log):
        fields = line.split()
        if fields[:2] == ["SHIFT", "END"]:
            ended = True
        elif len(fields) == 4 and fields[0] == "SHIFT":
            inputs.append(fields[2][::-1])
            outputs.append(fields[3][::-1])
    if not ended or len(outputs) < report["cycles"]:
        print(f"FAIL scan shift {label}: cannot run, the simulation ended after {len(outputs)} "
              f"of {report['cycles']} cycles")
        return 1

    width = report["width"]
    by_out = {chain["out"]: chain for chain in report["chains"].values()}
    lines = []
    for index in range(width):
        out = f"scan_out[{index}]"
        chain = by_out.get(out)
        if chain is None or chain["in"] != f"scan_in[{index}]":
            failures.append(f"chain {index}: no chain traced from scan_in[{index}] to {out}")
            expected = None
        else:
            expected = chain["length"]
        # Lag at which the output repeats the input, over the whole window
        measured = None
        for lag in range(1, len(outputs) - EXTRA_CYCLES // 2):
            for polarity in (0, 1):
                good = all(outputs[t][index] == str(int(inputs[t - lag][index]) ^ polarity)
                           for t in range(lag, len(outputs)))
                if good:
                    measured = (lag, polarity)
                    break
            if measured:
                break
        if measured is None:
            failures.append(f"chain {index}: scan_out[{index}] never repeats scan_in[{index}]")
            lines.append(f"  chain {index}: traced {expected}, shifted pattern not seen at the output")
        else:
            lag, polarity = measured
            state = "inverting" if polarity else "non-inverting"
            lines.append(f"  chain {index}: traced {expected} flops, pattern out after {lag} cycles, {state}")
            if expected is not None and (lag != expected or polarity != chain["inversions"]):
                failures.append(f"chain {index}: traced {expected} flops and {chain['inversions']} "
                                f"inversion parity, seen {lag} cycles and parity {polarity}")
    for problem in report["problems"]:
        failures.append(f"trace {problem}")
    if report["loose"]:
        failures.append(f"{len(report['loose'])} scan flops in no chain, first {report['loose'][0]}")
    for name, block in report["blocks"].items():
        for problem in block["problems"]:
            failures.append(f"block {name} trace {problem}")
    print("\n".join(lines))
    total = sum(chain["length"] for chain in report["chains"].values())
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"FAIL scan shift {label}: {len(failures)} faults, {total} flops in traced chains")
        return 1
    lengths = sorted(chain["length"] for chain in report["chains"].values())
    print(f"PASS scan shift {label}: {width} chains, {total} flops, lengths {lengths[0]} to {lengths[-1]}")
    return 0


# ----------------------------------------------------------------------------
# Bad input: one chain link cut
# ----------------------------------------------------------------------------
def cut(arguments):
    text = open(arguments.netlist).read()
    links = list(re.finditer(r"(SDFH\w+\s+\\?\S+\s*\([^;]*?\.SI\()([^)]*)(\))", text))
    if not links:
        sys.exit("scan_shift: no scan flop in the netlist to cut")
    link = links[len(links) // 2]
    open(arguments.output, "w").write(text[:link.start(2)] + "1'b0" + text[link.end(2):])
    print(f"scan_shift: SI of flop {len(links) // 2} of {len(links)} tied low, was {link.group(2).strip()}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--netlist", nargs="+", required=True)
    step.add_argument("--block", nargs="*", default=[])
    step.add_argument("--models", nargs="*", default=[])
    step.add_argument("--top", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("judge")
    step.add_argument("--out", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--label", required=True)
    step = commands.add_parser("cut")
    step.add_argument("netlist")
    step.add_argument("output")
    arguments = parser.parse_args()
    if arguments.command == "cut":
        cut(arguments)
        return 0
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
