"""Scan chains of a stitched netlist, traced for the shift bench.

usage: scan_chains.py OUT LIBERTY_DIR NETLIST [PARTITION_NETLIST ...] --top LEVEL [--model FILE ...]
"""

import argparse
import functools
import glob
import gzip
import re
import sys
from pathlib import Path


class ScanError(Exception):
    pass


# liberty boolean functions
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ScanError(f"function '{text}' has unknown characters")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ScanError(f"function '{text}' is unbalanced")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ScanError(f"function '{text}' has an implied AND or trailing text")
    return tree


def verilog_of(node):
    kind = node[0]
    if kind == "pin":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog_of(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_of(node[1])} {operator} {verilog_of(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in node[1:]))


# liberty groups, read only as deep as the cell models need
GROUP_TOKEN = re.compile(r'"(?:\\[\s\S]|[^"\\])*"|\\[ \t]*\n|\n|[{}();:,]|[^\s{}();:,"\\]+')


def parse_group(text):
    # a line end closes a simple attribute, unless a backslash continues the line
    tokens = []
    for token in GROUP_TOKEN.findall(text):
        if token == "\n":
            tokens.append(";")
        elif not token.startswith("\\"):
            tokens.append(token)
    position = 0

    def closing(start):
        depth = 0
        for end in range(start, len(tokens)):
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                depth -= 1
                if depth == 0:
                    return end
        raise ScanError("unbalanced Liberty group")

    def group():
        nonlocal position
        end = closing(position + 1)
        node = {
            "name": tokens[position],
            "args": [token.strip('"') for token in tokens[position + 2:end] if token not in (",", ";")],
            "attrs": {},
            "groups": [],
        }
        position = end + 2
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                key = tokens[position]
                position += 2
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(tokens[position].strip('"'))
                    position += 1
                if tokens[position] == ";":
                    position += 1
                node["attrs"][key] = " ".join(value)
            elif tokens[position + 1] == "(":
                end = closing(position + 1)
                if tokens[end + 1] == "{":
                    node["groups"].append(group())
                else:
                    position = end + 1
                    if tokens[position] == ";":
                        position += 1
            else:
                position += 1
        position += 1
        return node

    return group()


def cell_blocks(text, wanted):
    blocks = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match[1]
        if name not in wanted or name in blocks:
            continue
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        blocks[name] = text[match.start():end + 1]
    return blocks


class Cell:
    """one library cell: pins, its Verilog model, and how a scan bit crosses it"""

    def __init__(self, group):
        self.name = group["args"][0]
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.gate_roles = {}
        self.registers = []
        self.latches = []
        self.gating = group["attrs"].get("clock_gating_integrated_cell")
        for child in group["groups"]:
            attrs = child["attrs"]
            if child["name"] == "pin":
                pin = child["args"][0]
                direction = attrs.get("direction")
                if direction == "input":
                    self.inputs.append(pin)
                elif direction == "output":
                    self.outputs.append(pin)
                elif direction == "internal":
                    continue
                else:
                    raise ScanError(f"{self.name}: pin {pin} is {direction}")
                if "function" in attrs:
                    self.functions[pin] = parse_function(attrs["function"])
                for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                    if attrs.get(role) == "true":
                        self.gate_roles[role] = pin
            elif child["name"] == "bus":
                raise ScanError(f"{self.name}: bus pins are not modelled")
            elif child["name"] == "ff":
                if "clear" in attrs or "preset" in attrs:
                    raise ScanError(f"{self.name}: a register with clear or preset is not modelled")
                self.registers.append((child["args"], parse_function(attrs["clocked_on"]), parse_function(attrs["next_state"])))
            elif child["name"] == "latch":
                if "clear" in attrs or "preset" in attrs:
                    raise ScanError(f"{self.name}: a latch with clear or preset is not modelled")
                self.latches.append((child["args"], parse_function(attrs["enable"]), parse_function(attrs["data_in"])))
        if self.gating and self.gating != "latch_posedge_precontrol":
            raise ScanError(f"{self.name}: clock gate kind {self.gating} is not modelled")
        for pin in self.outputs:
            if pin not in self.functions and pin != self.gate_roles.get("clock_gate_out_pin"):
                raise ScanError(f"{self.name}: output {pin} has no function")

    def state_names(self):
        names = {}
        for variables, _, _ in self.registers + self.latches:
            names[variables[0]] = (variables[0], False)
            if len(variables) > 1:
                names[variables[1]] = (variables[0], True)
        return names

    # Registers and latches take non-blocking assignments, so that a zero-delay
    # clock tree or clock gate cannot race the data it clocks.
    def model(self):
        ports = [f"input {pin}" for pin in self.inputs] + [f"output {pin}" for pin in self.outputs]
        lines = [f"module {self.name} ({', '.join(ports)});"]
        for variables, clock, next_state in self.registers:
            if clock[0] not in ("pin", "not") or (clock[0] == "not" and clock[1][0] != "pin"):
                raise ScanError(f"{self.name}: clock '{verilog_of(clock)}' is not a pin")
            edge = f"negedge {verilog_of(clock[1])}" if clock[0] == "not" else f"posedge {verilog_of(clock)}"
            lines.append(f"  reg {variables[0]};")
            lines.append(f"  always @({edge}) {variables[0]} <= {verilog_of(next_state)};")
        for variables, enable, data in self.latches:
            lines.append(f"  reg {variables[0]};")
            lines.append(f"  always @* if ({verilog_of(enable)}) {variables[0]} <= {verilog_of(data)};")
        for variables, _, _ in self.registers + self.latches:
            if len(variables) > 1:
                lines.append(f"  wire {variables[1]} = ~{variables[0]};")
        if self.gating:
            clock = self.gate_roles["clock_gate_clock_pin"]
            enable = self.gate_roles["clock_gate_enable_pin"]
            test = self.gate_roles.get("clock_gate_test_pin")
            source = f"{enable} | {test}" if test else enable
            lines.append("  reg enable_latched;")
            lines.append(f"  always @* if (~{clock}) enable_latched <= {source};")
            lines.append(f"  assign {self.gate_roles['clock_gate_out_pin']} = {clock} & enable_latched;")
        for pin, function in self.functions.items():
            lines.append(f"  assign {pin} = {verilog_of(function)};")
        lines.append("endmodule")
        return "\n".join(lines)

    @functools.cached_property
    def passes(self):
        """output pins a value on each input reaches directly, with its inversion"""
        through = {}
        states = self.state_names()
        for pin, function in self.functions.items():
            if function[0] == "pin" and function[1] in self.inputs:
                through.setdefault(function[1], []).append((pin, False))
            elif function[0] == "not" and function[1][0] == "pin" and function[1][1] in self.inputs:
                through.setdefault(function[1][1], []).append((pin, True))
            elif function[0] == "pin" and function[1] in states and not self.registers:
                variable, inverted = states[function[1]]
                for latch_variables, _, data in self.latches:
                    if latch_variables[0] == variable and data[0] == "pin":
                        through.setdefault(data[1], []).append((pin, inverted))
        return through

    @functools.cached_property
    def scan_stage(self):
        """(scan input, [(output, inverted from scan input)]) of a scan register, or None"""
        if "SI" not in self.inputs or "SE" not in self.inputs or len(self.registers) != 1:
            return None
        next_state = self.registers[0][2]
        others = sorted(pins_of(next_state) - {"SI", "SE"})
        stored = set()
        for scan_bit in (0, 1):
            for combination in range(1 << len(others)):
                values = {pin: (combination >> index) & 1 for index, pin in enumerate(others)}
                values.update(SI=scan_bit, SE=1)
                stored.add((scan_bit, evaluate(next_state, values)))
        if stored == {(0, 0), (1, 1)}:
            stored_inverted = False
        elif stored == {(0, 1), (1, 0)}:
            stored_inverted = True
        else:
            raise ScanError(f"{self.name}: with SE at 1 the next state does not follow SI alone")
        outputs = []
        states = self.state_names()
        for pin, function in self.functions.items():
            if function[0] == "pin" and function[1] in states:
                outputs.append((pin, stored_inverted ^ states[function[1]][1]))
            elif function[0] == "not" and function[1][0] == "pin" and function[1][1] in states:
                outputs.append((pin, not (stored_inverted ^ states[function[1][1]][1])))
        return "SI", outputs


def read_library(liberty_dir, wanted):
    cells = {}
    paths = []
    for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
        for threshold in ("RVT", "LVT", "SLVT"):
            paths += sorted(glob.glob(f"{liberty_dir}/asap7sc7p5t_{group}_{threshold}_SS_nldm_2*.lib*"))
    if not paths:
        raise ScanError(f"no Liberty files in {liberty_dir}")
    for path in paths:
        missing = wanted - set(cells)
        if not missing:
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, block in cell_blocks(text, missing).items():
            cells[name] = Cell(parse_group(block))
    return cells


# structural netlists as written by synthesis and the layout tools
NETLIST_TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        tokens = [token for token in NETLIST_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        position = 0

        def expect(value):
            nonlocal position
            if tokens[position] != value:
                raise ScanError(f"{path}: expected '{value}' near token {position}, found '{tokens[position]}'")
            position += 1

        def name_at():
            nonlocal position
            token = tokens[position]
            position += 1
            return token[1:] if token.startswith("\\") else token

        def expression(module):
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                bits = []
                while True:
                    bits += expression(module)
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect("}")
                    return bits
            if re.match(r"\d+'", token):
                position += 1
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                return [f"1'b{(number >> index) & 1}" for index in range(int(size) - 1, -1, -1)]
            name = name_at()
            if position < len(tokens) and tokens[position] == "[":
                position += 1
                high = int(tokens[position])
                position += 1
                if tokens[position] == ":":
                    position += 1
                    low = int(tokens[position])
                    position += 1
                    expect("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{index}]" for index in range(high, low + step, step)]
                expect("]")
                return [f"{name}[{high}]"]
            return module.bits(name)

        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            position += 1
            module = Module(name_at())
            while tokens[position] != ";":
                position += 1
            position += 1
            while tokens[position] != "endmodule":
                keyword = tokens[position]
                if keyword in ("input", "output", "inout", "wire"):
                    position += 1
                    width = None
                    if tokens[position] == "[":
                        high = int(tokens[position + 1])
                        low = int(tokens[position + 3])
                        width = (high, low)
                        position += 5
                    while True:
                        name = name_at()
                        if width:
                            module.widths[name] = width
                        if keyword != "wire":
                            module.ports.append((name, keyword))
                        if tokens[position] == ",":
                            position += 1
                            continue
                        expect(";")
                        break
                elif keyword == "assign":
                    position += 1
                    left = expression(module)
                    expect("=")
                    right = expression(module)
                    expect(";")
                    if len(left) != len(right):
                        raise ScanError(f"{path}: assign of {len(right)} bits to {len(left)}")
                    module.assigns += list(zip(left, right))
                else:
                    kind = name_at()
                    if tokens[position] == "#":
                        raise ScanError(f"{path}: parameters on instance of {kind}")
                    instance = name_at()
                    expect("(")
                    connections = {}
                    while tokens[position] != ")":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        expect(".")
                        pin = name_at()
                        expect("(")
                        connections[pin] = [] if tokens[position] == ")" else expression(module)
                        expect(")")
                    expect(")")
                    expect(";")
                    module.instances.append((kind, instance, connections))
            position += 1
            modules[module.name] = module
    return modules


# chain tracing
class Nets:
    def __init__(self, pairs):
        self.parent = {}
        for left, right in pairs:
            self.parent[self.find(left)] = self.find(right)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root


def pin_bits(modules, kind, pin, connection):
    if kind in modules:
        return list(zip(modules[kind].bits(pin), connection))
    return list(zip([pin], connection))


def trace(modules, cells, name, below):
    """chains of module name: {index: (length, inverted, first, last)}"""
    module = modules[name]
    nets = Nets(module.assigns)
    loads = {}
    drives = {}
    scan_registers = {}
    for kind, instance, connections in module.instances:
        for pin, connection in connections.items():
            for bit, net in pin_bits(modules, kind, pin, connection):
                net = nets.find(net)
                drives[(instance, bit)] = net
                loads.setdefault(net, []).append((kind, instance, bit))
        if kind in cells and cells[kind].scan_stage:
            scan_registers[instance] = kind

    for port in ("scan_in", "scan_out"):
        if port not in dict(module.ports):
            raise ScanError(f"{name} has no {port} port")
        if module.widths.get(port, (0, 0))[1] != 0:
            raise ScanError(f"{name}: {port} is not numbered from bit 0")
    scan_in = list(reversed(module.bits("scan_in")))
    scan_out = {nets.find(bit): index for index, bit in enumerate(reversed(module.bits("scan_out")))}

    def sinks(net, inverted, seen):
        found = []
        if net in scan_out:
            found.append(("out", scan_out[net], inverted))
        for kind, instance, bit in loads.get(net, []):
            if kind in cells:
                cell = cells[kind]
                stage = cell.scan_stage
                if stage and bit == stage[0]:
                    found.append(("register", instance, inverted))
                    continue
                for output, flips in cell.passes.get(bit, []):
                    following = drives.get((instance, output))
                    if following is not None and (instance, output) not in seen:
                        seen.add((instance, output))
                        found += sinks(following, inverted ^ flips, seen)
            elif kind in below:
                match = re.fullmatch(r"scan_in\[(\d+)\]", bit)
                if match:
                    found.append(("partition", (kind, instance, int(match[1])), inverted))
        return found

    chains = {}
    on_chain = set()
    for index, bit in enumerate(scan_in):
        net = nets.find(bit)
        inverted = False
        length = 0
        first = last = None
        while True:
            found = sinks(net, inverted, set())
            if not found:
                raise ScanError(f"{name} chain {index} stops after {length} registers (last {last})")
            if len(found) > 1:
                places = ", ".join(str(place[1]) for place in found)
                raise ScanError(f"{name} chain {index} forks after {length} registers (last {last}) into {places}")
            what, place, inverted = found[0]
            if what == "out":
                if place != index:
                    raise ScanError(f"{name} chain {index} leaves at scan_out[{place}]")
                break
            if what == "register":
                if place in on_chain:
                    raise ScanError(f"{name} chain {index} meets {place} a second time")
                on_chain.add(place)
                length += 1
                first = first or place
                last = place
                outputs = [
                    (drives[(place, output)], inverted ^ flips)
                    for output, flips in cells[scan_registers[place]].scan_stage[1]
                    if (place, output) in drives
                ]
                if len(outputs) != 1:
                    raise ScanError(f"{name} chain {index}: {place} drives {len(outputs)} outputs")
                net, inverted = outputs[0]
            else:
                kind, instance, inner = place
                inner_length, inner_inverted, inner_first, inner_last = below[kind][inner]
                length += inner_length
                inverted ^= inner_inverted
                first = first or f"{instance}.{inner_first}"
                last = f"{instance}.{inner_last}"
                net = drives.get((instance, f"scan_out[{inner}]"))
                if net is None:
                    raise ScanError(f"{name} chain {index}: {instance} scan_out[{inner}] is not connected")
        chains[index] = (length, inverted, first, last)

    left_out = sorted(set(scan_registers) - on_chain)
    if left_out:
        raise ScanError(f"{name}: {len(left_out)} scan registers are on no chain, for example {left_out[0]}")
    plain = [instance for kind, instance, _ in module.instances if kind in cells and cells[kind].registers and not cells[kind].scan_stage]
    if plain:
        raise ScanError(f"{name}: {len(plain)} registers have no scan input, for example {plain[0]}")
    return chains


# bench setup
def connections_of(module):
    ports = dict(module.ports)
    if "scan_en" not in ports:
        raise ScanError(f"{module.name} has no scan_en port")
    clocks = [port for port, direction in module.ports if direction == "input" and re.search(r"(^|_)(clk|clock)(_|$)", port)]
    shift_only = "scan_clk" in ports
    lines = []
    for port, direction in module.ports:
        width = len(module.bits(port))
        if port == "scan_in":
            value = "chain_in"
        elif port == "scan_out":
            value = "chain_out"
        elif port in ("scan_en", "scan_mode"):
            value = "1'b1"
        elif port in clocks:
            value = "shift_clock" if port == "scan_clk" or not shift_only else "1'b0"
        elif direction == "input" and port.endswith("rst_n"):
            value = f"{width}'b1" if width == 1 else "'1"
        elif direction == "input":
            value = f"{width}'b0" if width == 1 else "'0"
        else:
            value = ""
        lines.append(f"    .\\{port} ({value})")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("liberty_dir")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", action="append", default=[])
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    modules = read_netlists(arguments.netlists[:1])
    inside = {kind for module in modules.values() for kind, _, _ in module.instances}
    tops = [name for name in modules if name not in inside]
    if len(tops) != 1:
        raise ScanError(f"{arguments.netlists[0]} has {len(tops)} top modules")
    top = tops[0]
    if top != arguments.top:
        raise ScanError(f"{arguments.netlists[0]} holds {top}, not {arguments.top}")
    modules.update(read_netlists(arguments.netlists[1:]))
    modelled = set(modules)
    for path in arguments.model:
        modelled |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    used = {kind for module in modules.values() for kind, _, _ in module.instances}
    wired = {kind for module in modules.values() for kind, _, connections in module.instances if connections}
    cells = read_library(arguments.liberty_dir, used - modelled)
    physical = used - modelled - set(cells) - wired
    unknown = sorted(used - modelled - set(cells) - physical)
    if unknown:
        raise ScanError(f"no model or Liberty cell for {', '.join(unknown)}")

    below = {}
    for name in modules:
        if name != top:
            below[name] = trace(modules, cells, name, {})
    chains = trace(modules, cells, top, below)

    with open(out / "cells.v", "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(cells):
            handle.write(cells[name].model() + "\n\n")
        for name in sorted(physical):
            handle.write(f"module {name};\nendmodule\n\n")

    report = [f"{'chain':>5} {'length':>7} {'inverted':>8}  first register, last register"]
    for index, (length, inverted, first, last) in chains.items():
        report.append(f"{index:>5} {length:>7} {'yes' if inverted else 'no':>8}  {first}, {last}")
    (out / "chains.rpt").write_text("\n".join(report) + "\n")

    count = len(chains)
    setup = [
        f"localparam int CHAINS = {count};",
        f"localparam int LONGEST = {max(length for length, _, _, _ in chains.values())};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chains[index][0]) for index in range(count)) + "};",
        "localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(int(chains[index][1])) for index in range(count)) + "};",
        "",
        f"logic [{count - 1}:0] chain_in;",
        f"wire [{count - 1}:0] chain_out;",
        "",
        f"\\{top} dut (",
        ",\n".join(connections_of(modules[top])),
        ");",
    ]
    (out / "scan_setup.svh").write_text("\n".join(setup) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except ScanError as error:
        sys.exit(f"scan: {error}")
