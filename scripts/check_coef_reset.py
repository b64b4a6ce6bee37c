#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_coef_reset.py  Registers behind the coefficient macros' write pins
# ----------------------------------------------------------------------------

# The TWIDDLE banks and the PSF macro keep their words through a main reset.
# Every pin that decides whether, where and what such a macro writes (enable,
# write, read, address, bit mask and data) must therefore change only at a clk
# edge when a reset asserts. This check reads a flat gate-level netlist, walks
# back from each of those pins through combinational cells, and fails on any
# register or latch in that fan-in whose asynchronous clear or preset is not
# tied inactive, on any input port reached, and on anything it cannot read.
#
# 'fault' writes a faulty copy of a passing netlist: one register of the
# fan-in takes the asynchronous clear of a register that has one, as the
# unmended RTL had it. The check must fail on that copy.

import argparse
import re
import sys
from collections import defaultdict


# ============================================================================
# Settings
# ============================================================================

# The coefficient macros by instance name, and the pins that decide a write
DEFAULT_MACROS = [r"u_twiddle\.u_bank[0-3]\.u_macro", r"u_clean\.u_psf\.u_macro"]
DEFAULT_PINS = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_BM", "A_DIN"]
EXPECTED_MACROS = 5


# ============================================================================
# Liberty
# ============================================================================

def read_liberty(paths):
    """Cells as name -> {'pins': {pin: direction}, 'seq': bool, 'async': [pins], 'const': bool}."""
    cells = {}
    for path in paths:
        text = open(path).read()
        # Cell groups start at 'cell (NAME)' and run to the next one
        starts = [(m.start(), m.group(1).strip('"')) for m in re.finditer(r"\bcell\s*\(\s*([^)\s]+)\s*\)", text)]
        if not starts:
            sys.exit(f"FAIL: {path} holds no cell")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            for match in re.finditer(r"\b(pin|bus)\s*\(\s*([^)\s]+)\s*\)\s*\{", body):
                pin = re.sub(r"\[.*$", "", match.group(2).strip('"'))
                if pin in pins:
                    continue
                # A bus gives its direction in its bit pins, ahead of the next bus
                following = re.search(r"\bbus\s*\(", body[match.end():])
                stop = match.end() + following.start() if following else len(body)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[match.end():stop])
                if not direction:
                    sys.exit(f"FAIL: {path}: pin {pin} of {name} has no direction")
                pins.setdefault(pin, direction.group(1))
            sequential = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) is not None
            async_pins = []
            for attribute in ("clear", "preset"):
                for expression in re.findall(attribute + r"\s*:\s*\"([^\"]*)\"", body):
                    async_pins += re.findall(r"[A-Za-z_]\w*", expression)
            outputs = [p for p, d in pins.items() if d == "output"]
            inputs = [p for p, d in pins.items() if d == "input"]
            constant = (not inputs and len(outputs) == 1
                        and re.search(r"function\s*:\s*\"[01]\"", body) is not None)
            cells[name] = {"pins": pins, "seq": sequential, "async": sorted(set(async_pins)),
                           "const": constant}
    return cells


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\[|\]|\{|\}|\(|\)|,|;|\.|:|\d+")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def bits_of_constant(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        text = strip_comments(open(path).read())
        modules = re.findall(r"\bmodule\b", text)
        if len(modules) != 1:
            sys.exit(f"FAIL: {path} holds {len(modules)} modules, and the check reads a flat netlist")
        body = text[text.index("module"):text.rindex("endmodule")]
        self.ranges = {}
        self.inputs = set()
        self.instances = {}
        self.assigns = []
        statements = body.split(";")
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.read_declaration(head, tokens[1:])
            elif head == "assign":
                self.assigns.append(tokens[1:])
            else:
                self.read_instance(tokens, statement)

    def read_declaration(self, kind, tokens):
        width = None
        if tokens and tokens[0] == "[":
            high, low = int(tokens[1]), int(tokens[3])
            width = (high, low)
            tokens = tokens[5:]
        for token in tokens:
            if token == ",":
                continue
            name = token.rstrip()
            if width:
                self.ranges[name] = width
            if kind == "input":
                if width:
                    step = 1 if width[0] >= width[1] else -1
                    for bit in range(width[1], width[0] + step, step):
                        self.inputs.add(f"{name}[{bit}]")
                else:
                    self.inputs.add(name)

    def expand(self, tokens):
        """Bits of an expression, most significant first."""
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if "'" in token:
                bits += bits_of_constant(token)
                index += 1
                continue
            name = token.rstrip()
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                if index + 3 < len(tokens) and tokens[index + 3] == ":":
                    high, low = int(tokens[index + 2]), int(tokens[index + 4])
                    step = -1 if high >= low else 1
                    bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    index += 6
                else:
                    bits.append(f"{name}[{tokens[index + 2]}]")
                    index += 4
                continue
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits.append(name)
            index += 1
        return bits

    def read_instance(self, tokens, statement):
        if len(tokens) < 3 or tokens[2] != "(":
            sys.exit(f"FAIL: unparsed netlist statement: {statement.strip()[:120]}")
        master, name = tokens[0], tokens[1].rstrip()
        if name.startswith("\\"):
            name = name[1:]
        connections = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                expression = []
                index += 2
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        depth += 1
                        if depth == 1:
                            index += 1
                            continue
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(token)
                    index += 1
                connections[pin] = self.expand(expression)
            index += 1
        self.instances[name] = (master, connections)


def net_name(bit):
    return bit[1:] if bit.startswith("\\") else bit


# ============================================================================
# Check
# ============================================================================

def build_drivers(netlist, cells):
    drivers = {}
    unknown = set()
    for name, (master, connections) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            unknown.add(master)
            continue
        for pin, bits in connections.items():
            if cell["pins"].get(pin) == "output":
                for bit in bits:
                    drivers[net_name(bit)] = (name, pin)
    for tokens in netlist.assigns:
        if "=" in tokens:
            raise SystemExit("FAIL: the netlist holds assign statements, which the check does not read")
    return drivers, unknown


def is_constant(bit, drivers, netlist, cells):
    if bit.startswith("1'b"):
        return True
    driver = drivers.get(net_name(bit))
    if driver is None:
        return False
    master = netlist.instances[driver[0]][0]
    return cells[master]["const"]


def root_of(bit, drivers, netlist, cells):
    """The net's source through cells with a single input, for the report."""
    seen = set()
    net = net_name(bit)
    while net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return net
        master, connections = netlist.instances[driver[0]]
        cell = cells[master]
        inputs = [p for p, d in cell["pins"].items() if d == "input" and p in connections]
        if cell["seq"] or len(inputs) != 1:
            return f"{driver[0]}/{driver[1]}"
        net = net_name(connections[inputs[0]][0])
    return net


def check(netlist, cells, macro_patterns, pin_names):
    drivers, unknown = build_drivers(netlist, cells)
    findings = []
    if unknown:
        findings.append(f"cells without a Liberty view: {' '.join(sorted(unknown))}")
    patterns = [re.compile(p + r"$") for p in macro_patterns]
    macros = sorted(n for n in netlist.instances if any(p.match(n) for p in patterns))
    if len(macros) != EXPECTED_MACROS:
        findings.append(f"{len(macros)} coefficient macros found, {EXPECTED_MACROS} expected: {' '.join(macros)}")
    summary = []
    bad_registers = {}
    for macro in macros:
        master, connections = netlist.instances[macro]
        stack = []
        for pin in pin_names:
            if pin not in connections:
                findings.append(f"{macro}: pin {pin} is not connected")
                continue
            stack += [(bit, f"{pin}") for bit in connections[pin]]
        seen = set()
        registers = set()
        while stack:
            bit, origin = stack.pop()
            if bit.startswith("1'b"):
                continue
            net = net_name(bit)
            if net in seen:
                continue
            seen.add(net)
            if net in netlist.inputs:
                findings.append(f"{macro}/{origin}: input port {net} reaches the pin")
                continue
            driver = drivers.get(net)
            if driver is None:
                findings.append(f"{macro}/{origin}: net {net} has no driver")
                continue
            instance, pin = driver
            cell_master, cell_connections = netlist.instances[instance]
            cell = cells[cell_master]
            if cell["const"]:
                continue
            if cell["seq"] or cell_master.startswith("RM_"):
                registers.add(instance)
                for async_pin in cell["async"]:
                    for async_bit in cell_connections.get(async_pin, []):
                        if not is_constant(async_bit, drivers, netlist, cells):
                            bad_registers[instance] = (cell_master, async_pin,
                                                       root_of(async_bit, drivers, netlist, cells), macro)
                continue
            for input_pin, direction in cell["pins"].items():
                if direction == "input":
                    stack += [(b, origin) for b in cell_connections.get(input_pin, [])]
        summary.append((macro, len(registers), sum(1 for r in registers if r in bad_registers)))
    return summary, bad_registers, findings


# ============================================================================
# Faulty copy
# ============================================================================

def write_fault(path, netlist, cells, macro_patterns, pin_names, output):
    """Moves one fan-in register's tied clear onto a live asynchronous clear."""
    summary, bad, findings = check(netlist, cells, macro_patterns, pin_names)
    if bad or findings:
        sys.exit("FAIL: the faulty copy needs a netlist that passes")
    drivers, _ = build_drivers(netlist, cells)
    # A live clear net: the clear pin of a register outside the fan-in
    live = None
    for name, (master, connections) in sorted(netlist.instances.items()):
        cell = cells.get(master)
        if cell and cell["seq"] and cell["async"]:
            bits = connections.get(cell["async"][0], [])
            if bits and not is_constant(bits[0], drivers, netlist, cells):
                live = net_name(bits[0])
                break
    if live is None:
        sys.exit("FAIL: no register with a live asynchronous clear")
    # The register that drives the first twiddle bank's enable through the
    # fewest cells, found by walking back from that pin
    macro = sorted(n for n in netlist.instances if re.match(macro_patterns[0] + r"$", n))[0]
    frontier = [net_name(b) for b in netlist.instances[macro][1]["A_MEN"]]
    seen = set()
    target = None
    while frontier and target is None:
        following = []
        for net in frontier:
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            instance, _ = drivers[net]
            master, connections = netlist.instances[instance]
            cell = cells[master]
            if cell["seq"] and cell["async"]:
                target = instance
                break
            for pin, direction in cell["pins"].items():
                if direction == "input":
                    following += [net_name(b) for b in connections.get(pin, [])]
        frontier = following
    if target is None:
        sys.exit("FAIL: no register with a clear pin behind the enable")
    master = netlist.instances[target][0]
    async_pin = cells[master]["async"][0]
    text = open(path).read()
    escaped = re.escape(target)
    pattern = re.compile(r"(\\?" + escaped + r"\s*\((?:[^;]*?))\." + async_pin + r"\(([^)]*)\)", re.S)
    live_text = f"\\{live} " if not re.fullmatch(r"[A-Za-z_]\w*", live) else live
    faulty, count = pattern.subn(lambda m: m.group(1) + f".{async_pin}({live_text})", text, count=1)
    if count != 1:
        sys.exit(f"FAIL: could not rewire {target}/{async_pin}")
    open(output, "w").write(faulty)
    print(f"faulty copy: {target}/{async_pin} moved onto {live}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat gate-level netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of cells and macros")
    parser.add_argument("--macro", action="append", help="instance name pattern of a coefficient macro")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--write-fault", help="write a faulty copy of a passing netlist here")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist)
    macro_patterns = arguments.macro or DEFAULT_MACROS
    if arguments.write_fault:
        write_fault(arguments.netlist, netlist, cells, macro_patterns, DEFAULT_PINS, arguments.write_fault)
        return 0

    summary, bad, findings = check(netlist, cells, macro_patterns, DEFAULT_PINS)
    lines = [f"netlist {arguments.netlist}", f"pins    {' '.join(DEFAULT_PINS)}", ""]
    lines.append(f"{'macro':40s} {'registers':>9s} {'async':>6s}")
    for macro, registers, async_count in summary:
        lines.append(f"{macro:40s} {registers:9d} {async_count:6d}")
    lines.append("")
    for register, (master, pin, root, macro) in sorted(bad.items()):
        lines.append(f"FAIL {register} ({master}) reaches {macro} and has {pin} on the net from {root}")
    for finding in findings:
        lines.append(f"FAIL {finding}")
    passed = not bad and not findings and summary
    lines.append("COEFFICIENT RESET CHECK " + ("PASS" if passed else "FAIL")
                 + f": {len(summary)} macros, {len(bad)} registers with a live asynchronous clear or preset")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        open(arguments.report, "w").write(text)
    sys.stdout.write(text if not passed else "\n".join(lines[3:3 + len(summary) + 1] + [lines[-1]]) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
