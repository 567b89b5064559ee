#!/usr/bin/env python3
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[|\]|:|\{|\}|,|\S")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port -> (direction, [bits, MSB first])
        self.widths = {}         # net -> (msb, lsb)
        self.instances = []      # (cell, name, {pin: [bits]})
        self.assigns = []        # ([lhs bits], [rhs bits])


def bits_of(name, widths):
    if name not in widths:
        return [name]
    msb, lsb = widths[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def constant_bits(token):
    size, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(int(size), "0")[-int(size):]
    return [f"1'b{bit}" for bit in text]


def parse_expression(tokens, widths):
    """Bits of one connection expression, MSB first."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        if "'" in token:
            bits += constant_bits(token)
            position += 1
            continue
        name = token[1:] if token.startswith("\\") else token
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if msb >= lsb else 1
                bits += [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
                position += 6
            else:
                bits.append(f"{name}[{tokens[position + 2]}]")
                position += 4
            continue
        bits += bits_of(name, widths)
        position += 1
    return bits


def split_statements(body):
    return [statement.strip() for statement in body.split(";") if statement.strip()]


# Only port declarations in the body and named connections are read, as synthesis and the layout
# write them. Nets are kept bit by bit.
def read_netlists(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\\\S+|\w+)\s*(.*?)\bendmodule\b", text, re.S):
            module = Module(name.lstrip("\\"))
            statements = split_statements(body)
            header = statements.pop(0) if statements else ""
            for statement in statements:
                tokens = TOKEN.findall(statement)
                if not tokens:
                    continue
                keyword = tokens[0]
                if keyword in ("input", "output", "inout", "wire", "reg"):
                    width = None
                    rest = tokens[1:]
                    if rest and rest[0] == "[":
                        width = (int(rest[1]), int(rest[3]))
                        rest = rest[5:]
                    for net in [t.lstrip("\\") for t in rest if t != ","]:
                        if width:
                            module.widths[net] = width
                        if keyword != "wire" and keyword != "reg":
                            module.ports[net] = keyword
                elif keyword == "assign":
                    equal = tokens.index("=")
                    module.assigns.append((tokens[1:equal], tokens[equal + 1:]))
                else:
                    open_at = tokens.index("(")
                    cell, instance = tokens[0], tokens[open_at - 1].lstrip("\\")
                    if open_at > 2 and tokens[1] == "#":
                        raise ValueError(f"parameters on instance {instance} in {module.name}")
                    connections = {}
                    for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", statement):
                        connections[pin] = TOKEN.findall(expression)
                    module.instances.append((cell.lstrip("\\"), instance, connections))
            # Expressions are expanded once every width is known.
            module.ports = {port: (direction, bits_of(port, module.widths))
                            for port, direction in module.ports.items()}
            module.assigns = [(parse_expression(lhs, module.widths), parse_expression(rhs, module.widths))
                              for lhs, rhs in module.assigns]
            module.instances = [(cell, instance, {pin: parse_expression(tokens, module.widths)
                                                  for pin, tokens in connections.items()})
                                for cell, instance, connections in module.instances]
            modules[module.name] = module
    return modules


def drivers(module, modules):
    """Map from each driven net bit to its source: ('assign', bit), ('pin', instance index, pin, bit
    index) or ('port', port bit)."""
    driven = {}
    for port, (direction, bits) in module.ports.items():
        if direction == "input":
            for bit in bits:
                driven[bit] = ("port", bit)
    for lhs, rhs in module.assigns:
        for target, source in zip(lhs, rhs):
            driven[target] = ("assign", source)
    for index, (cell, _, connections) in enumerate(module.instances):
        for pin, bits in connections.items():
            if cell in modules:
                direction = modules[cell].ports.get(pin, ("input",))[0]
                if direction != "output":
                    continue
            elif pin not in OUTPUT_PINS:
                continue
            for position, bit in enumerate(bits):
                driven[bit] = ("pin", index, pin, position)
    return driven
