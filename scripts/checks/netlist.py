# ============================================================================
# netlist.py
# Gate-level Verilog reader for the own checks
# ============================================================================

import re

# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def _bits(net_tokens, widths):
    # Expand one connection (name, name[i], name[a:b], {..}, constant) to bits
    bits = []
    position = 0

    def one(start):
        name = net_tokens[start]
        if name == "{":
            level = 0
            items = []
            current = []
            index = start
            while True:
                token = net_tokens[index]
                if token == "{":
                    level += 1
                    if level > 1:
                        current.append(token)
                elif token == "}":
                    level -= 1
                    if level == 0:
                        items.append(current)
                        return [bit for item in items for bit in _bits(item, widths)], index + 1
                    current.append(token)
                elif token == "," and level == 1:
                    items.append(current)
                    current = []
                else:
                    current.append(token)
                index += 1
        if re.match(r"\d+'", name):
            size, value = name.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            width = int(size)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))], start + 1
        if start + 1 < len(net_tokens) and net_tokens[start + 1] == "[":
            high = int(net_tokens[start + 2])
            if net_tokens[start + 3] == ":":
                low = int(net_tokens[start + 4])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], start + 6
            return [f"{name}[{high}]"], start + 4
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], start + 1
        return [name], start + 1

    while position < len(net_tokens):
        found, position = one(position)
        bits.extend(found)
    return bits


def read(paths):
    """Return {module name: Module} for every module in the files."""
    modules = {}
    for path in paths:
        stream = list(tokens(open(path).read()))
        index = 0
        while index < len(stream):
            if stream[index] != "module":
                index += 1
                continue
            module = Module(stream[index + 1])
            modules[module.name] = module
            index += 2
            # Port list
            if stream[index] == "(":
                while stream[index] != ")":
                    if stream[index] not in "(,":
                        module.ports.append(stream[index])
                    index += 1
            while stream[index] != ";":
                index += 1
            index += 1
            # Body statements
            while stream[index] != "endmodule":
                end = index
                while stream[end] != ";":
                    end += 1
                statement = stream[index:end]
                index = end + 1
                _statement(module, statement)
            index += 1
    return modules


def _statement(module, statement):
    keyword = statement[0]
    if keyword in ("input", "output", "inout", "wire"):
        width = None
        rest = statement[1:]
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in [token for token in rest if token != ","]:
            if width:
                module.widths[name] = width
            if keyword != "wire":
                module.directions[name] = keyword
        return
    if keyword == "assign":
        equal = statement.index("=")
        left = _bits(statement[1:equal], module.widths)
        right = _bits(statement[equal + 1:], module.widths)
        module.assigns.extend(zip(left, right))
        return
    cell, name = statement[0], statement[1]
    pins = {}
    index = 3
    while index < len(statement) - 1:
        if statement[index] == ".":
            pin = statement[index + 1]
            level = 0
            start = index + 3
            index = start
            while True:
                if statement[index] == "(":
                    level += 1
                elif statement[index] == ")":
                    if level == 0:
                        break
                    level -= 1
                index += 1
            pins[pin] = statement[start:index]
        index += 1
    module.instances.append((cell, name, pins))


def port_bits(module, port):
    if port in module.widths:
        high, low = module.widths[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


def connections(module, pins, ports_of_cell=None):
    """Pin bits of an instance: {pin bit name: net bit name}."""
    result = {}
    for pin, net_tokens in pins.items():
        if not net_tokens:
            continue
        nets = _bits(net_tokens, module.widths)
        if len(nets) == 1 and (ports_of_cell is None or pin not in ports_of_cell.widths):
            result[pin] = nets[0]
            continue
        names = port_bits(ports_of_cell, pin) if ports_of_cell else [f"{pin}[{bit}]" for bit in reversed(range(len(nets)))]
        for pin_bit, net in zip(names[-len(nets):], nets):
            result[pin_bit] = net
    return result
