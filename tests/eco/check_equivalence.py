#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_equivalence.py : ECO netlist against the patched synthesis
# ------------------------------------------------------------------------------
"""Compares two gate-level netlists of srp register by register.

Every flip-flop, clock gate and SRAM macro is cut: its outputs are free
inputs, named after the instance, and its data inputs are compare points,
as are the top-level outputs. scan_en is held at 0 and the scan outputs are
not compared, as in functional mode. The two netlists are joined into one
miter whose outputs are 1 where a compare point differs, and ABC decides
every output, first by SAT sweeping and then, for what is left, by BDDs,
which handle the wide parity trees of the error-correcting code that SAT
leaves undecided. Any output that is not constant 0 fails the check.
"""

import argparse
import gzip
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------


def groups(text, keyword):
    """Name and body of each group of a kind, by brace matching."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{" % keyword, text):
        depth = 1
        position = match.end()
        while depth > 0:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        yield match.group(1), text[match.end():position - 1]


def liberty_functions(paths):
    """Output pin functions of the combinational cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for name, body in groups(text, "cell"):
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                continue
            functions = {}
            for pin_name, pin_body in groups(body, "pin"):
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output" and function:
                    functions[pin_name] = function.group(1)
            if functions:
                cells[name] = functions
    return cells


def parse_function(text):
    """Liberty boolean expression to a nested tuple."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    node = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return node


# ------------------------------------------------------------------------------
# And-inverter graph
# ------------------------------------------------------------------------------


class Graph:
    def __init__(self):
        self.inputs = {}
        self.ands = []
        self.table = {}

    def input(self, name):
        if name not in self.inputs:
            self.inputs[name] = None
            self.ands.append(("input", name))
            self.inputs[name] = 2 * len(self.ands)
        return self.inputs[name]

    def conjunction(self, a, b):
        if a == 0 or b == 0:
            return 0
        if a == 1:
            return b
        if b == 1:
            return a
        if a == b:
            return a
        if a == b ^ 1:
            return 0
        key = (min(a, b), max(a, b))
        if key not in self.table:
            self.ands.append(("and", key))
            self.table[key] = 2 * len(self.ands)
        return self.table[key]

    def disjunction(self, a, b):
        return self.conjunction(a ^ 1, b ^ 1) ^ 1

    def exclusive(self, a, b):
        return self.disjunction(self.conjunction(a, b ^ 1), self.conjunction(a ^ 1, b))

    def evaluate(self, node, pins):
        kind = node[0]
        if kind == "pin":
            return pins[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return self.evaluate(node[1], pins) ^ 1
        left = self.evaluate(node[1], pins)
        right = self.evaluate(node[2], pins)
        if kind == "and":
            return self.conjunction(left, right)
        if kind == "or":
            return self.disjunction(left, right)
        return self.exclusive(left, right)

    def write_aiger(self, path, outputs):
        """Binary AIGER; inputs come first, then the AND gates in order."""
        order = {}
        input_count = sum(1 for kind, _ in self.ands if kind == "input")
        next_input = 0
        next_and = input_count
        for index, (kind, _) in enumerate(self.ands, start=1):
            if kind == "input":
                next_input += 1
                order[2 * index] = 2 * next_input
            else:
                next_and += 1
                order[2 * index] = 2 * next_and

        def literal(old):
            if old < 2:
                return old
            return order[old & ~1] | (old & 1)

        def number(value):
            encoded = bytearray()
            while value >= 0x80:
                encoded.append((value & 0x7F) | 0x80)
                value >>= 7
            encoded.append(value)
            return bytes(encoded)

        and_count = len(self.ands) - input_count
        with open(path, "wb") as stream:
            stream.write(f"aig {input_count + and_count} {input_count} 0 {len(outputs)} {and_count}\n".encode())
            for _, value in outputs:
                stream.write(f"{literal(value)}\n".encode())
            for index, (kind, value) in enumerate(self.ands, start=1):
                if kind != "and":
                    continue
                left = order[2 * index]
                first, second = sorted((literal(value[0]), literal(value[1])), reverse=True)
                stream.write(number(left - first) + number(first - second))


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

SRAM_OUTPUTS = ("rd_out",)
CLOCK_PINS = ("CLK", "clk")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_connection(text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        parts = [part.strip() for part in re.split(r",(?![^\[]*\])", text[1:-1])]
    else:
        parts = [text]
    bits = []
    for part in parts:
        constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F_]+)", part)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2)])
            bits.extend(f"1'b{(value >> bit) & 1}" for bit in reversed(range(width)))
        else:
            name = clean(part)
            selection = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
            if selection:
                high, low = int(selection.group(2)), int(selection.group(3))
                step = -1 if high >= low else 1
                bits.extend(f"{selection.group(1)}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(name)
    return bits


def parse_netlist(path, buses):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+srp\b(.*?)\bendmodule\b", text, re.S).group(1)
    module = re.sub(r"//.*", "", module)
    ports = {"input": [], "output": []}
    for match in re.finditer(r"\b(input|output)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", module):
        for name in match.group(5).split(","):
            name = clean(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                ports[match.group(1)].extend(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                buses[name] = (high, low)
            else:
                ports[match.group(1)].append(name)
    aliases = {}
    for match in re.finditer(r"\bassign\s+(.+?)\s*=\s*(.+?)\s*;", module):
        left = split_connection(match.group(1))
        right = split_connection(match.group(2))
        for target, source in zip(left, right):
            aliases[target] = source
    cells = []
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in statement.finditer(module):
        master = match.group(1)
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
            if pin.group(2).strip():
                pins[pin.group(1)] = split_connection(pin.group(2))
        cells.append((master, clean(match.group(2)), pins))
    return ports, aliases, cells


def build(graph, path, functions, parsed_functions, buses):
    """Compare points of one netlist: name to AIG literal."""
    ports, aliases, cells = parse_netlist(path, buses)
    driver = {}
    points = {}
    state = {}

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for master, name, pins in cells:
        if master.startswith(("DFF", "SDF")):
            state[name] = graph.input(f"state:{name}")
            for pin in ("QN", "Q"):
                if pin in pins:
                    driver[resolve(pins[pin][0])] = ("state", name, pin)
        elif master.startswith("ICG"):
            continue
        elif master.startswith("fakeram"):
            for pin, bits in pins.items():
                if pin in SRAM_OUTPUTS:
                    for position, bit in enumerate(bits):
                        driver[resolve(bit)] = ("macro", f"{name}/{pin}[{len(bits) - 1 - position}]")
        else:
            if master not in functions:
                raise SystemExit(f"check_equivalence: no Liberty function for {master} ({name})")
            for pin, function in functions[master].items():
                if pin in pins:
                    driver[resolve(pins[pin][0])] = ("cell", master, name, pin, pins)

    value = {}
    inputs = set(ports["input"])

    def net_value(net):
        net = resolve(net)
        if net in value:
            return value[net]
        stack = [net]
        expanded = set()
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                value[current] = int(current[-1])
                stack.pop()
                continue
            if current == "scan_en":
                value[current] = 0
                stack.pop()
                continue
            if current in inputs:
                value[current] = graph.input(f"port:{current}")
                stack.pop()
                continue
            source = driver.get(current)
            if source is None:
                raise SystemExit(f"check_equivalence: net {current} of {path} has no driver")
            if source[0] == "state":
                literal = state[source[1]]
                value[current] = literal ^ 1 if source[2] == "QN" else literal
                stack.pop()
                continue
            if source[0] == "macro":
                value[current] = graph.input(f"macro:{source[1]}")
                stack.pop()
                continue
            _, master, name, pin, pins = source
            missing = [resolve(bits[0]) for input_pin, bits in pins.items()
                       if input_pin not in functions[master] and resolve(bits[0]) not in value]
            if missing:
                if current in expanded:
                    raise SystemExit(f"check_equivalence: combinational loop at {name} in {path}")
                expanded.add(current)
                stack.extend(missing)
                continue
            pin_values = {input_pin: value[resolve(bits[0])] for input_pin, bits in pins.items()
                          if input_pin not in functions[master]}
            value[current] = graph.evaluate(parsed_functions[(master, pin)], pin_values)
            stack.pop()
        return value[net]

    for master, name, pins in cells:
        if master.startswith("DFF"):
            points[f"next:{name}"] = net_value(pins["D"][0])
        elif master.startswith("SDF"):
            select = net_value(pins["SE"][0])
            points[f"next:{name}"] = graph.disjunction(
                graph.conjunction(select ^ 1, net_value(pins["D"][0])),
                graph.conjunction(select, net_value(pins["SI"][0])))
        elif master.startswith("ICG"):
            enable = net_value(pins["ENA"][0])
            if "SE" in pins:
                enable = graph.disjunction(enable, net_value(pins["SE"][0]))
            points[f"enable:{name}"] = enable
        elif master.startswith("fakeram"):
            for pin, bits in pins.items():
                if pin in SRAM_OUTPUTS or pin in CLOCK_PINS:
                    continue
                for position, bit in enumerate(bits):
                    points[f"macro:{name}/{pin}[{len(bits) - 1 - position}]"] = net_value(bit)
    for port in ports["output"]:
        if port.startswith("scan_out"):
            continue
        points[f"port:{port}"] = net_value(port)
    return points


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="ECO netlist against the patched synthesis")
    parser.add_argument("final", help="the ECO's final netlist")
    parser.add_argument("reference", help="synthesis of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    functions = liberty_functions(arguments.liberty)
    parsed = {(cell, pin): parse_function(text) for cell, pins in functions.items() for pin, text in pins.items()}
    graph = Graph()
    buses = {}
    final = build(graph, arguments.final, functions, parsed, buses)
    reference = build(graph, arguments.reference, functions, parsed, buses)

    # Registers that only one netlist has are misses; the ECO keeps every
    # register name of the synthesis.
    only_final = sorted(set(final) - set(reference))
    only_reference = sorted(set(reference) - set(final))
    for name in only_final[:10]:
        print(f"only in the final netlist: {name}")
    for name in only_reference[:10]:
        print(f"only in the synthesis: {name}")

    common = sorted(set(final) & set(reference))
    outputs = [(name, graph.exclusive(final[name], reference[name])) for name in common]
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    graph.write_aiger(work / "miter.aig", outputs)
    (work / "points.txt").write_text("".join(f"{name}\n" for name, _ in outputs))

    script = ("read_aiger miter.aig; strash; &get; &st; &fraig -x -C 2000; &sat -a -z -C 2000; &put; "
              "print_stats; collapse -r; strash; print_stats; write_aiger decided.aig")
    result = subprocess.run(["yosys-abc", "-c", script], cwd=work, capture_output=True, text=True, timeout=3600)
    (work / "abc.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (work / "decided.aig").is_file():
        print("check_equivalence: FAIL (ABC did not decide the miter, see abc.log)")
        return 1

    # Binary AIGER: the header, then one line per output literal
    lines = (work / "decided.aig").read_bytes().split(b"\n")
    header = lines[0].split()
    output_count, and_count = int(header[4]), int(header[5])
    literals = [int(line) for line in lines[1:1 + output_count]]
    differing = [name for (name, _), literal in zip(outputs, literals) if literal != 0]
    print(f"compare points: {len(common)} (final netlist {len(final)}, synthesis {len(reference)}), "
          f"miter gates after BDDs {and_count}")
    for name in differing[:20]:
        print(f"differs or undecided: {name}")
    if differing or only_final or only_reference or and_count != 0:
        print(f"check_equivalence: FAIL ({len(differing)} points differ or are undecided, "
              f"{len(only_final)} only in the final netlist, {len(only_reference)} only in the synthesis)")
        return 1
    print("check_equivalence: PASS (every compare point is constant 0 in the miter)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
