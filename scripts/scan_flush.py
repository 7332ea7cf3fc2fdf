#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
LIB_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
LEF_DIR = FLOW_HOME / "platforms" / "asap7" / "lef"
MACRO_MODELS = [ROOT / "macros" / "fakeregfile_64x64.sv"]
DEFAULT_OUT = ROOT / "build" / "owncheck" / "scan"


class FlushError(Exception):
    pass


class TraceError(FlushError):
    pass


def run(command, log, timeout, cwd=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        raise FlushError(f"missing tool {command[0]}")
    except subprocess.TimeoutExpired:
        raise FlushError(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode


# LIBERTY

def liberty_files():
    files = []
    for group in LIB_GROUPS:
        for vt in ("RVT", "LVT", "SLVT"):
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if not found:
                raise FlushError(f"no {group} {vt} SS Liberty in {LIB_DIR}")
            files.append(found[-1])
    return files


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


GROUP_HEADER = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^;"]*)"?\s*;')


def parse_liberty(path, cells):
    """Pins, directions, functions and state groups of every cell."""
    stack = []
    for line in read_text(path).splitlines():
        if "{" in line:
            header = GROUP_HEADER.match(line)
            kind, name = (header.group(1), header.group(2).strip().strip('"')) if header else ("", "")
            record = None
            if kind == "cell":
                record = {"name": name, "pins": {}, "state": [], "attributes": {}}
                cells[name] = record
            elif stack and stack[-1][0] == "cell" and stack[-1][1] is not None:
                cell = stack[-1][1]
                if kind == "pin":
                    record = {"name": name, "attributes": {}}
                    cell["pins"][name] = record
                elif kind in ("ff", "latch", "statetable"):
                    record = {"kind": kind, "vars": [v.strip() for v in name.split(",")], "attributes": {}}
                    cell["state"].append(record)
            stack.append((kind, record))
        elif "}" in line:
            if stack:
                stack.pop()
        elif ":" in line and stack and stack[-1][1] is not None:
            attribute = ATTRIBUTE.match(line)
            if attribute:
                stack[-1][1]["attributes"][attribute.group(1)] = attribute.group(2).strip()


def evaluate(expression, values):
    """Liberty boolean expression: ! and ' negate, ^ xor, * & and space and, + | or."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'^*&+|()]", expression)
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
            return 1 - primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise FlushError(f"bad expression {expression}")
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise FlushError(f"unknown name {token} in {expression}")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value |= conjunction()
        return value

    result = disjunction()
    if position != len(tokens):
        raise FlushError(f"bad expression {expression}")
    return result


def classify(cell):
    """kind is scan, buffer, inverter, clock_gate or other."""
    pins = cell["pins"]
    inputs = [p for p, r in pins.items() if r["attributes"].get("direction") == "input"]
    outputs = [p for p, r in pins.items() if r["attributes"].get("direction") == "output"]
    info = {"kind": "other", "inputs": inputs, "outputs": outputs}

    if "clock_gating_integrated_cell" in cell["attributes"]:
        roles = {}
        for pin, record in pins.items():
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if record["attributes"].get(role) == "true":
                    roles[role] = pin
        if len(roles) != 4:
            raise FlushError(f"clock gate {cell['name']} has pins {sorted(pins)}")
        info.update(kind="clock_gate", roles=roles)
        return info

    flops = [s for s in cell["state"] if s["kind"] == "ff"]
    if flops and "SI" in inputs and "SE" in inputs:
        flop = flops[0]
        state, inverse = flop["vars"][0], flop["vars"][1]
        next_state = flop["attributes"]["next_state"]
        for pin in outputs:
            function = pins[pin]["attributes"].get("function")
            if not function:
                continue
            seen = set()
            for scan_bit in (0, 1):
                for data in (0, 1):
                    values = {name: 0 for name in inputs}
                    values.update(SE=1, SI=scan_bit, D=data)
                    stored = evaluate(next_state, values)
                    seen.add((scan_bit, evaluate(function, {state: stored, inverse: 1 - stored})))
            if seen == {(0, 0), (1, 1)}:
                info.update(kind="scan", output=pin, inverting=False)
            elif seen == {(0, 1), (1, 0)}:
                info.update(kind="scan", output=pin, inverting=True)
        return info

    if not cell["state"] and len(inputs) == 1 and len(outputs) == 1:
        function = pins[outputs[0]]["attributes"].get("function")
        if function:
            table = (evaluate(function, {inputs[0]: 0}), evaluate(function, {inputs[0]: 1}))
            if table == (0, 1):
                info["kind"] = "buffer"
            elif table == (1, 0):
                info["kind"] = "inverter"
    return info


def load_cells():
    cells = {}
    for path in liberty_files():
        parse_liberty(path, cells)
    return {name: classify(cell) for name, cell in cells.items()}


# CELL MODELS
# read_liberty writes a model for every cell with a function. It leaves out
# the clock gates, whose state is a statetable, so they are written here: the
# latch is open while the clock is low and holds enable or test enable. Taps,
# fillers and decaps have no Liberty and get empty modules.

def physical_cells():
    names = set()
    for lef in sorted(LEF_DIR.glob("asap7sc7p5t_28_*_1x_*.lef")):
        names.update(re.findall(r"^MACRO\s+(\S+)\s*\n\s*CLASS\s+CORE\s+(?:WELLTAP|SPACER)", lef.read_text(), re.M))
    if not names:
        raise FlushError(f"no tap or filler cells found in {LEF_DIR}")
    return sorted(names)


def write_models(path, cells, timeout=600):
    path.parent.mkdir(parents=True, exist_ok=True)
    script = path.with_suffix(".ys")
    raw = path.with_name(path.stem + "_liberty.v")
    lines = [f"read_liberty -ignore_miss_func {lib}" for lib in liberty_files()]
    lines.append(f"write_verilog -noattr {raw}")
    script.write_text("\n".join(lines) + "\n")
    if run(["yosys", "-q", "-s", str(script)], path.with_suffix(".log"), timeout) != 0:
        raise FlushError(f"yosys could not read the Liberty, see {path.with_suffix('.log')}")
    text = raw.read_text()
    written = set(re.findall(r"^module\s+\\?(\S+?)\s*\(", text, re.M))
    gates = []
    for name, info in sorted(cells.items()):
        if info["kind"] != "clock_gate" or name in written:
            continue
        roles = info["roles"]
        clock, enable = roles["clock_gate_clock_pin"], roles["clock_gate_enable_pin"]
        test, gated = roles["clock_gate_test_pin"], roles["clock_gate_out_pin"]
        gates.append(
            f"module {name}({clock}, {enable}, {test}, {gated});\n"
            f"  input {clock}, {enable}, {test};\n"
            f"  output {gated};\n"
            f"  reg enable_latched;\n"
            f"  always @*\n"
            f"    if (!{clock}) enable_latched = {enable} | {test};\n"
            f"  assign {gated} = {clock} & enable_latched;\n"
            f"endmodule\n")
    for name in physical_cells():
        if name not in written:
            gates.append(f"module {name}();\nendmodule\n")
    path.write_text(text + "\n" + "\n".join(gates))
    missing = [name for name in cells if name not in written and cells[name]["kind"] != "clock_gate"]
    return missing


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Instance:
    def __init__(self, cell, name, parameters, connections):
        self.cell = cell
        self.name = name
        self.parameters = parameters
        self.connections = connections      # list of [pin, tokens]

    def pin(self, name):
        for entry in self.connections:
            if entry[0] == name:
                return entry
        return None


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.wires = []
        self.assigns = []
        self.instances = []

    def declare(self, name, direction, width):
        if direction in DIRECTIONS:
            self.directions[name] = direction
        elif name not in self.wires and name not in self.directions:
            self.wires.append(name)
        if width is not None or name not in self.ranges:
            self.ranges[name] = width

    def bits(self, name):
        width = self.ranges.get(name)
        if width is None:
            return [(name, None)]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, source):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise FlushError(f"{self.source}: expected {expected}, found {token}")
        self.position += 1
        return token

    def until(self, closing):
        """Tokens up to the matching closing bracket, which is consumed."""
        depth = 0
        collected = []
        while True:
            token = self.take()
            if token in "({[" and len(token) == 1:
                depth += 1
            elif token in ")}]" and len(token) == 1:
                if depth == 0:
                    if token != closing:
                        raise FlushError(f"{self.source}: unbalanced {token}")
                    return collected
                depth -= 1
            collected.append(token)

    def width(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
        return found

    def declaration(self, module, direction):
        while self.peek() in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        width = self.width()
        while True:
            name = plain(self.take())
            module.declare(name, direction, width)
            if self.peek() == "=":
                self.take()
                module.assigns.append(([name], self.expression_until((",", ";"))))
            if self.peek() == ",":
                self.take()
                if self.peek() in DIRECTIONS:
                    return
                continue
            return

    def expression_until(self, stops):
        collected = []
        depth = 0
        while True:
            token = self.peek()
            if depth == 0 and token in stops:
                return collected
            if token in ("(", "{", "["):
                depth += 1
            elif token in (")", "}", "]"):
                depth -= 1
            collected.append(self.take())

    def module(self):
        module = Module(plain(self.take()))
        if self.peek() == "#":
            self.take()
            self.take("(")
            self.until(")")
        if self.peek() == "(":
            self.take("(")
            if self.peek() in DIRECTIONS:
                while self.peek() != ")":
                    direction = self.take()
                    start = len(module.directions)
                    self.declaration(module, direction)
                    module.ports.extend(list(module.directions)[start:])
                self.take(")")
            else:
                for token in self.until(")"):
                    if token != ",":
                        module.ports.append(plain(token))
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS or token in ("wire", "tri", "reg", "logic"):
                self.declaration(module, token)
                self.take(";")
            elif token in ("supply0", "supply1"):
                value = "1'b0" if token == "supply0" else "1'b1"
                while True:
                    name = plain(self.take())
                    module.declare(name, "wire", None)
                    module.assigns.append(([name], [value]))
                    if self.take() == ";":
                        break
            elif token == "assign":
                while True:
                    left = self.expression_until(("=",))
                    self.take("=")
                    right = self.expression_until((",", ";"))
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            elif re.match(r"\\?[A-Za-z_]", token):
                parameters = None
                if self.peek() == "#":
                    self.take()
                    self.take("(")
                    parameters = self.until(")")
                name = self.take()
                if self.peek() == "[":
                    raise FlushError(f"{self.source}: instance arrays are not supported ({name})")
                self.take("(")
                connections = []
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    if self.take() != ".":
                        raise FlushError(f"{self.source}: {token} {name} is connected by position")
                    pin = plain(self.take())
                    self.take("(")
                    connections.append([pin, self.until(")")])
                self.take(")")
                self.take(";")
                module.instances.append(Instance(token, name, parameters, connections))
            else:
                raise FlushError(f"{self.source}: cannot read '{token}' in module {module.name}")


def parse_netlists(paths):
    modules = {}
    origins = {}
    for path in paths:
        for name, module in Parser(Path(path).read_text(), path).modules().items():
            if name in origins:
                raise FlushError(f"module {name} is defined in both {origins[name]} and {path}")
            modules[name] = module
            origins[name] = path
    return modules


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        value, size = int(token), 32
        return [str((value >> i) & 1) for i in reversed(range(size))]
    size = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        value = int(digits)
        bits = [str((value >> i) & 1) for i in reversed(range(size))]
    else:
        per = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x"] * per)
            else:
                bits.extend(format(int(digit, 16), f"0{per}b"))
    if len(bits) < size:
        bits = [bits[0] if bits and bits[0] == "x" else "0"] * (size - len(bits)) + bits
    return bits[-size:]


def expression_bits(tokens, module):
    """An expression as a list of bits, MSB first: (name, index) or a constant character."""
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            if re.fullmatch(r"\d+", tokens[position]) and tokens[position + 1] == "{":
                count = int(tokens[position])
                position += 2
                inner = concatenation()
                position += 1
                return inner * count
            return concatenation()
        if re.match(r"\d", token) or token.startswith("'"):
            return constant_bits(token)
        name = plain(token)
        if position < len(tokens) and tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 5
                step = -1 if first >= last else 1
                return [(name, index) for index in range(first, last + step, step)]
            position += 3
            return [(name, first)]
        return module.bits(name)

    def concatenation():
        nonlocal position
        bits = []
        while True:
            bits.extend(primary())
            token = tokens[position]
            position += 1
            if token == "}":
                return bits
            if token != ",":
                raise FlushError(f"bad concatenation in {module.name}")

    if not tokens:
        return []
    bits = primary()
    if position != len(tokens):
        raise FlushError(f"cannot read expression {' '.join(tokens)} in {module.name}")
    return bits


def join_tokens(tokens):
    # an escaped name ends at white space, so it is never left touching a bracket
    return " ".join(f"{t} " if t.startswith("\\") else t for t in tokens)


def write_netlist(modules, path):
    lines = []
    for module in modules.values():
        lines.append(f"module {module.name} ({', '.join(escape(p) for p in module.ports)});")
        for name in list(module.directions) + module.wires:
            kind = module.directions.get(name, "wire")
            width = module.ranges.get(name)
            span = f" [{width[0]}:{width[1]}]" if width else ""
            lines.append(f"  {kind}{span} {escape(name)};")
        for left, right in module.assigns:
            lines.append(f"  assign {join_tokens(left)} = {join_tokens(right)};")
        for instance in module.instances:
            parameters = f" #({join_tokens(instance.parameters)})" if instance.parameters else ""
            pins = ",\n    ".join(f".{pin}({join_tokens(tokens)})" for pin, tokens in instance.connections)
            lines.append(f"  {instance.cell}{parameters} {instance.name} (\n    {pins});")
        lines.append("endmodule\n")
    Path(path).write_text("\n".join(lines))


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# FLATTENING

class Design:
    """Leaf cells of the hierarchy below top, with nets merged across ports and assigns."""

    def __init__(self, modules, top):
        if top not in modules:
            raise FlushError(f"no module {top} in the netlist")
        self.modules = modules
        self.parent = []
        self.names = {}
        self.leaves = []        # (path, cell, {pin: [net]}, module, instance)
        self.elaborate(modules[top], "", {})

    def net(self, key):
        if key not in self.names:
            self.names[key] = len(self.parent)
            self.parent.append(len(self.parent))
        return self.names[key]

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def bit_net(self, prefix, bit, bindings):
        if isinstance(bit, str):
            return self.net(("const", bit))
        if bit in bindings:
            return bindings[bit]
        return self.net((prefix, bit))

    def elaborate(self, module, prefix, bindings):
        for left, right in module.assigns:
            left_bits = expression_bits(left, module)
            right_bits = expression_bits(right, module)
            for target, source in zip(reversed(left_bits), reversed(right_bits)):
                self.join(self.bit_net(prefix, target, bindings), self.bit_net(prefix, source, bindings))
        for instance in module.instances:
            path = prefix + plain(instance.name)
            pins = {}
            for pin, tokens in instance.connections:
                pins[pin] = [self.bit_net(prefix, bit, bindings) for bit in expression_bits(tokens, module)]
            child = self.modules.get(instance.cell)
            if child is None:
                self.leaves.append((path, instance.cell, pins, module, instance))
                continue
            child_bindings = {}
            for pin, nets in pins.items():
                child_bits = child.bits(pin)
                for bit, net in zip(reversed(child_bits), reversed(nets)):
                    child_bindings[bit] = net
            self.elaborate(child, path + ".", child_bindings)


# TRACING

def trace(design, top, cells, chains, scan_in, scan_out):
    leaves = design.leaves
    loads = {}
    drivers = {}
    for index, (path, cell, pins, _, _) in enumerate(leaves):
        info = cells.get(cell)
        if info is None:
            continue
        for pin in info["inputs"]:
            for net in pins.get(pin, []):
                loads.setdefault(design.find(net), []).append((index, pin))
        for pin in info["outputs"]:
            for net in pins.get(pin, []):
                drivers[design.find(net)] = index

    module = design.modules[top]
    for port in (scan_in, scan_out):
        if port not in module.directions:
            raise FlushError(f"{top} has no port {port}")
    in_bits = module.bits(scan_in)[::-1]
    out_bits = module.bits(scan_out)[::-1]
    if len(in_bits) < chains or len(out_bits) < chains:
        raise FlushError(f"{scan_in} or {scan_out} is narrower than {chains} chains")
    outputs = {}
    for chain, bit in enumerate(out_bits):
        outputs.setdefault(design.find(design.net(("", bit))), []).append(chain)
    inputs = {}
    for name, direction in module.directions.items():
        if direction == "input":
            for bit in module.bits(name):
                inputs[design.find(design.net(("", bit)))] = name

    def clock_root(flop):
        """The input port behind a flop's clock, through buffers, inverters and clock gates."""
        net = design.find(leaves[flop][2]["CLK"][0]) if leaves[flop][2].get("CLK") else None
        for _ in range(64):
            if net is None:
                return "unconnected"
            if net in inputs:
                return inputs[net]
            if net not in drivers:
                return "undriven"
            index = drivers[net]
            info = cells[leaves[index][1]]
            if info["kind"] in ("buffer", "inverter"):
                pin = info["inputs"][0]
            elif info["kind"] == "clock_gate":
                pin = info["roles"]["clock_gate_clock_pin"]
            else:
                return leaves[index][0]
            net = design.find(leaves[index][2][pin][0]) if leaves[index][2].get(pin) else None
        return "a loop"

    def endpoints(start, parity):
        found = []
        stack = [(start, parity)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for chain in outputs.get(net, []):
                found.append(("port", chain, inverted))
            for index, pin in loads.get(net, []):
                info = cells[leaves[index][1]]
                if info["kind"] == "scan" and pin == "SI":
                    found.append(("flop", index, inverted))
                elif info["kind"] in ("buffer", "inverter"):
                    for output in leaves[index][2].get(info["outputs"][0], []):
                        stack.append((design.find(output), inverted ^ (info["kind"] == "inverter")))
        return found

    result = []
    placed = {}
    for chain in range(chains):
        net = design.find(design.net(("", in_bits[chain])))
        inverted = False
        flops = []
        while True:
            found = endpoints(net, inverted)
            where = f"after {leaves[flops[-1]][0]}" if flops else f"at {scan_in}[{chain}]"
            if not found:
                raise TraceError(f"chain {chain} is broken {where}: no scan input or {scan_out}[{chain}] follows")
            if len(found) > 1:
                names = [f"{scan_out}[{e[1]}]" if e[0] == "port" else leaves[e[1]][0] for e in found]
                raise TraceError(f"chain {chain} forks {where} into {', '.join(names[:4])}")
            kind, target, inverted = found[0]
            if kind == "port":
                if target != chain:
                    raise TraceError(f"chain {chain} ends at {scan_out}[{target}]")
                break
            if target in placed:
                raise TraceError(f"chain {chain} reaches {leaves[target][0]}, already on chain {placed[target]}")
            placed[target] = chain
            flops.append(target)
            info = cells[leaves[target][1]]
            inverted ^= info["inverting"]
            output = leaves[target][2].get(info["output"], [])
            if not output:
                raise TraceError(f"chain {chain} is broken: {leaves[target][0]} has no {info['output']}")
            net = design.find(output[0])
        clocks = sorted({clock_root(flop) for flop in flops})
        if len(clocks) > 1:
            raise TraceError(f"chain {chain} has flops on {', '.join(clocks[:4])}")
        result.append({"flops": flops, "inverting": inverted, "clock": clocks[0] if clocks else "none"})

    stray = [leaf[0] for index, leaf in enumerate(leaves)
             if cells.get(leaf[1], {}).get("kind") == "scan" and index not in placed]
    if stray:
        raise TraceError(f"{len(stray)} scan flops are on no chain, e.g. {', '.join(stray[:3])}")
    return result


# BENCH

def write_bench(path, module, chains, clocks, holds, scan_enable, scan_in, scan_out, cycles):
    lines = ["`timescale 1ns / 1ps", "", "module scan_flush_tb;", ""]
    connections = []
    for name in module.ports:
        width = module.ranges.get(name)
        span = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "reg" if module.directions[name] == "input" else "wire"
        lines.append(f"{kind} {span}{escape(name)};")
        connections.append(f"  .{escape(name)}({escape(name)})")
    lines += [
        "",
        f"{module.name} dut (",
        ",\n".join(connections),
        ");",
        "",
        f"reg [{chains - 1}:0] stimulus [0:{cycles}];",
        f"reg [{chains - 1}:0] expected [0:{cycles}];",
        f"reg [{chains - 1}:0] observed [0:{cycles}];",
        f"integer checked [0:{chains - 1}];",
        f"integer errors [0:{chains - 1}];",
        f"integer first_error [0:{chains - 1}];",
        "integer cycle;",
        "integer chain;",
        "",
        "initial begin",
        '  $readmemb("stimulus.mem", stimulus);',
        '  $readmemb("expected.mem", expected);',
        '  $readmemb("observed.mem", observed);',
        f"  for (chain = 0; chain < {chains}; chain = chain + 1) begin",
        "    checked[chain] = 0;",
        "    errors[chain] = 0;",
        "    first_error[chain] = -1;",
        "  end",
    ]
    for name in module.ports:
        if module.directions[name] != "input":
            continue
        if name in clocks:
            value = "1'b0"
        elif name == scan_enable:
            value = "1'b1"
        elif name in holds:
            value = str(holds[name])
        else:
            value = "0"
        lines.append(f"  {escape(name)} = {value};")
    drive = escape(scan_in) + (f"[{chains - 1}:0]" if module.ranges.get(scan_in) else "")
    observe = escape(scan_out) + ("[chain]" if module.ranges.get(scan_out) else "")
    pulse_high = " ".join(f"{escape(c)} = 1'b1;" for c in clocks)
    pulse_low = " ".join(f"{escape(c)} = 1'b0;" for c in clocks)
    lines += [
        f"  for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) begin",
        f"    {drive} = stimulus[cycle];",
        "    #2;",
        f"    for (chain = 0; chain < {chains}; chain = chain + 1) begin",
        "      if (observed[cycle][chain]) begin",
        "        checked[chain] = checked[chain] + 1;",
        f"        if ({observe} !== expected[cycle][chain]) begin",
        "          if (errors[chain] == 0)",
        "            first_error[chain] = cycle;",
        "          errors[chain] = errors[chain] + 1;",
        "        end",
        "      end",
        "    end",
        f"    #3 {pulse_high}",
        f"    #5 {pulse_low}",
        "  end",
        f"  for (chain = 0; chain < {chains}; chain = chain + 1)",
        '    $display("chain %0d checked %0d errors %0d first %0d", chain, checked[chain], errors[chain], first_error[chain]);',
        '  $display("FLUSH DONE");',
        "  $finish;",
        "end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# FLUSH

def odb_to_verilog(odb, out, timeout, index=0):
    # Every flow names its result 6_final.odb, so the position on the command
    # line keeps the top's netlist and a block's apart.
    target = out / f"{index}_{Path(odb).stem}.v"
    script = out / f"{index}_write_verilog.tcl"
    log = out / f"{index}_write_verilog.log"
    target.unlink(missing_ok=True)
    script.write_text(f"read_db {Path(odb).resolve()}\nwrite_verilog {target}\n")
    if run(["openroad", "-exit", "-no_splash", "-threads", "1", str(script)], log, timeout) != 0 \
            or not target.exists():
        raise FlushError(f"openroad could not write a netlist from {odb}, see {log}")
    return target


def netlist_sources(netlists, out, timeout):
    sources = []
    for index, netlist in enumerate(netlists):
        if not Path(netlist).is_file():
            raise FlushError(f"missing file {netlist}")
        if str(netlist).endswith(".odb"):
            sources.append(odb_to_verilog(netlist, out, timeout, index))
        else:
            sources.append(Path(netlist))
    return sources


def prepare_models(cells, directory):
    models = Path(directory) / "asap7_ss_cells.v"
    stamp = max(Path(__file__).stat().st_mtime, *(p.stat().st_mtime for p in liberty_files()))
    if not models.exists() or models.stat().st_mtime < stamp:
        write_models(models, cells)
    return models


def flush(netlists, top, chains, clocks, holds, out, seed=1, extra=64, scan_enable="scan_en",
          scan_in="scan_in", scan_out="scan_out", timeout=1800, cells=None, simulator="icarus",
          models_dir=DEFAULT_OUT / "cells"):
    """Returns (passed, lines)."""
    out = Path(out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = []

    def say(text):
        report.append(text)
        print(text, flush=True)

    for tool in ("yosys",) + (("verilator",) if simulator == "verilator" else ("iverilog", "vvp")):
        if shutil.which(tool) is None:
            raise FlushError(f"missing tool {tool}")
    sources = netlist_sources(netlists, out, timeout)
    for model in MACRO_MODELS:
        if not model.is_file():
            raise FlushError(f"missing file {model}")

    cells = cells or load_cells()
    models = prepare_models(cells, models_dir)
    modules = parse_netlists(sources)
    design = Design(modules, top)
    module = modules[top]
    for clock in clocks:
        if module.directions.get(clock) != "input":
            raise FlushError(f"{top} has no input {clock}")
    for name in holds:
        if module.directions.get(name) != "input":
            raise FlushError(f"{top} has no input {name}")
    if module.directions.get(scan_enable) != "input":
        raise FlushError(f"{top} has no input {scan_enable}")

    # cells without a model
    modelled = set(re.findall(r"^module\s+\\?(\S+?)\s*\(", models.read_text(), re.M))
    for model in MACRO_MODELS:
        modelled.update(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M))
    stubs = {}
    for path, cell, pins, _, _ in design.leaves:
        if cell in modelled:
            continue
        if any(pins.values()):
            raise FlushError(f"no model for cell {cell} ({path})")
        stubs[cell] = f"module {cell}();\nendmodule\n"
    stub_file = out / "physical_cells.v"
    stub_file.write_text("".join(stubs.values()))

    found = trace(design, top, cells, chains, scan_in, scan_out)
    longest = max(len(c["flops"]) for c in found)
    cycles = 2 * longest + extra
    say(f"scan flush: {top}, {chains} chains, {sum(len(c['flops']) for c in found)} scan flops, "
        f"{cycles} shift cycles")

    # patterns
    generator = random.Random(seed)
    stimulus = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles + 1)]
    expected = []
    observed = []
    for cycle in range(cycles + 1):
        values = []
        checks = []
        for chain, info in enumerate(found):
            source = cycle - len(info["flops"])
            values.append(str(stimulus[max(source, 0)][chain] ^ info["inverting"]))
            checks.append("1" if source >= 0 else "0")
        expected.append(values)
        observed.append(checks)
    (out / "stimulus.mem").write_text("".join("".join(str(b) for b in reversed(r)) + "\n" for r in stimulus))
    (out / "expected.mem").write_text("".join("".join(reversed(r)) + "\n" for r in expected))
    (out / "observed.mem").write_text("".join("".join(reversed(r)) + "\n" for r in observed))

    bench = out / "scan_flush_tb.v"
    write_bench(bench, module, chains, clocks, holds, scan_enable, scan_in, scan_out, cycles)
    files = [str(bench), str(models), str(stub_file)] + [str(m) for m in MACRO_MODELS] + [str(s) for s in sources]
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
                   "--top-module", "scan_flush_tb", "--Mdir", str(out / "verilator"), "-o", "scan_flush"] + files
        binary = [str(out / "verilator" / "scan_flush")]
    else:
        command = ["iverilog", "-g2012", "-o", str(out / "scan_flush.vvp"), "-s", "scan_flush_tb"] + files
        binary = ["vvp", "-n", str(out / "scan_flush.vvp")]
    if run(command, out / "compile.log", timeout) != 0:
        raise FlushError(f"{command[0]} failed, see {out / 'compile.log'}")
    status = run(binary, out / "sim.log", timeout, cwd=out)
    log = (out / "sim.log").read_text()
    if status != 0 or "FLUSH DONE" not in log:
        raise FlushError(f"simulation ended without a result (exit {status}), see {out / 'sim.log'}")

    results = {int(m[0]): (int(m[1]), int(m[2]), int(m[3]))
               for m in re.findall(r"chain (\d+) checked (\d+) errors (\d+) first (-?\d+)", log)}
    passed = True
    for chain, info in enumerate(found):
        if chain not in results:
            raise FlushError(f"no result for chain {chain} in {out / 'sim.log'}")
        checked, errors, first = results[chain]
        polarity = "inverting" if info["inverting"] else "non-inverting"
        ok = errors == 0 and checked == cycles + 1 - len(info["flops"])
        passed &= ok
        detail = "PASS" if ok else f"FAIL, {errors} wrong bits from cycle {first}"
        say(f"chain {chain}: {len(info['flops'])} flops on {info['clock']}, {polarity}, {checked} bits checked, "
            f"{detail}")
    return passed, report


# SELF-TEST
# A small design is synthesized for ASAP7, its flops are swapped to scan flops
# and stitched into three chains with a buffer, an inverter and an assign on
# the way. The flush must pass on it and fail on two damaged copies.

DEMO_RTL = """\
module flush_demo (
  input        clk,
  input        rst_n,
  input        scan_en,
  input        load,
  input  [7:0] data_in,
  output [7:0] total,
  output [3:0] count_out
);

  wire       gated_clk;
  reg  [7:0] held;
  reg  [7:0] sum;
  reg  [3:0] count;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(load), .SE(scan_en), .GCLK(gated_clk));

  always @(posedge gated_clk)
    held <= data_in;

  always @(posedge clk)
    if (!rst_n) begin
      sum <= 8'd0;
      count <= 4'd0;
    end else begin
      sum <= sum + held;
      count <= count + 4'd1;
    end

  assign total = sum;
  assign count_out = count;

endmodule
"""


def build_demo(out, timeout):
    out.mkdir(parents=True, exist_ok=True)
    (out / "flush_demo.v").write_text(DEMO_RTL)
    libs = {group: next(p for p in liberty_files() if f"_{group}_RVT_" in p.name) for group in LIB_GROUPS}
    script = out / "synth.ys"
    script.write_text("\n".join([
        f"read_liberty -lib {libs['SEQ']}",
        f"read_verilog {out / 'flush_demo.v'}",
        "synth -top flush_demo -flatten",
        f"dfflibmap -liberty {libs['SEQ']} -dont_use DFFHQx4_ASAP7_75t_R",
        "abc " + " ".join(f"-liberty {libs[g]}" for g in ("SIMPLE", "INVBUF", "AO", "OA")),
        "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L",
        "opt_clean -purge",
        f"write_verilog -noattr -noexpr -nohex {out / 'flush_demo_synth.v'}",
    ]) + "\n")
    if run(["yosys", "-q", "-s", str(script)], out / "synth.log", timeout) != 0:
        raise FlushError(f"yosys could not synthesize the demo, see {out / 'synth.log'}")

    modules = parse_netlists([out / "flush_demo_synth.v"])
    module = modules["flush_demo"]
    flops = [i for i in module.instances if re.fullmatch(r"DFFHQNx\d_ASAP7_75t_R", i.cell)]
    if len(flops) != 20:
        raise FlushError(f"the demo has {len(flops)} flops, expected 20")

    # scan swap, SI filled in by the stitch below
    for flop in flops:
        flop.cell = flop.cell.replace("DFFHQN", "SDFH")
        flop.connections.append(["SE", ["scan_en"]])
        flop.connections.append(["SI", []])

    chains = 3
    module.ports += ["scan_in", "scan_out"]
    module.declare("scan_in", "input", (chains - 1, 0))
    module.declare("scan_out", "output", (chains - 1, 0))
    strips = [flops[0:7], flops[7:14], flops[14:20]]
    for chain, strip in enumerate(strips):
        previous = [f"scan_in[{chain}]"]
        for position, flop in enumerate(strip):
            if position == 3 and chain in (0, 1):
                cell = "BUFx2_ASAP7_75t_R" if chain == 0 else "INVx1_ASAP7_75t_R"
                wire = f"scan_link_{chain}"
                module.declare(wire, "wire", None)
                module.instances.append(Instance(cell, f"scan_link_cell_{chain}", None,
                                                 [["A", previous], ["Y", [wire]]]))
                previous = [wire]
            flop.pin("SI")[1] = previous
            previous = flop.pin("QN")[1]
        if chain == 2:
            module.assigns.append(([f"scan_out[{chain}]"], previous))
        else:
            module.instances.append(Instance("BUFx2_ASAP7_75t_R", f"scan_out_buffer_{chain}", None,
                                             [["A", previous], ["Y", [f"scan_out[{chain}]"]]]))
    netlist = out / "flush_demo_scan.v"
    write_netlist(modules, netlist)
    return netlist


def damage(netlists, top, chain_flop, out, swap):
    """A copy of the netlist with two pins of one flop swapped."""
    modules = parse_netlists(netlists)
    design = Design(modules, top)
    path, cell, _, module, instance = design.leaves[chain_flop]
    first, second = instance.pin(swap[0]), instance.pin(swap[1])
    if first is None or second is None:
        raise FlushError(f"{path} has no pins {swap}")
    first[1], second[1] = second[1], first[1]
    out.mkdir(parents=True, exist_ok=True)
    target = out / "damaged.v"
    write_netlist(modules, target)
    return target, path


def selftest(args):
    cells = load_cells()
    out = Path(args.out) / "selftest"
    out.mkdir(parents=True, exist_ok=True)
    if args.netlist:
        netlists, top, chains = [Path(n) for n in args.netlist], args.top, args.chains
        clocks, holds = args.clock, args.holds
        sources = netlist_sources(netlists, out, args.timeout)
    else:
        sources = [build_demo(out / "demo", args.timeout)]
        top, chains, clocks, holds = "flush_demo", 3, ["clk"], {"rst_n": 1}

    options = {"cells": cells, "timeout": args.timeout, "simulator": args.simulator,
               "models_dir": Path(args.out) / "cells"}
    passed, _ = flush(sources, top, chains, clocks, holds, out / "good", **options)
    if not passed:
        raise FlushError("self-test: the undamaged netlist does not pass")

    design = Design(parse_netlists(sources), top)
    found = trace(design, top, cells, chains, "scan_in", "scan_out")
    target_chain = min(1, chains - 1)
    middle = found[target_chain]["flops"][len(found[target_chain]["flops"]) // 2]

    # SI and D swapped: the chain no longer reaches scan_out
    broken, where = damage(sources, top, middle, out / "swapped_si", ("SI", "D"))
    print(f"self-test: SI and D of {where} swapped")
    try:
        flush([broken], top, chains, clocks, holds, out / "swapped_si", **options)
    except TraceError as error:
        print(f"self-test: caught as expected: {error}")
    else:
        raise FlushError("self-test: the swapped scan input was not caught")

    # SE and D swapped: the chain still traces, but that flop takes scan_en
    # whenever its functional input is low
    stalled, where = damage(sources, top, middle, out / "swapped_enable", ("SE", "D"))
    print(f"self-test: SE and D of {where} swapped")
    passed, report = flush([stalled], top, chains, clocks, holds, out / "swapped_enable", **options)
    failing = [line for line in report if line.startswith("chain ") and "FAIL" in line]
    if passed or not any(line.startswith(f"chain {target_chain}:") for line in failing):
        raise FlushError("self-test: the swapped scan enable was not caught")
    print("scan flush: PASS: self-test, the good netlist passes and both damaged copies fail")


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", nargs="*", help="gate-level Verilog or .odb, the top's first, blocks after")
    parser.add_argument("--top", help="top module")
    parser.add_argument("--chains", type=int, help="number of chains, scan_in[0] onwards")
    parser.add_argument("--clock", action="append", default=[], help="clock port, toggled in shift")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for another input")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus",
                        help="Icarus shows unknown bits, Verilator is faster on a large netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=64, help="shift cycles beyond twice the longest chain")
    parser.add_argument("--out", default=str(DEFAULT_OUT))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    parser.add_argument("--selftest", action="store_true", help="pass on a good netlist, fail on damaged copies")
    parser.add_argument("--models", help="only write the cell models to this file")
    args = parser.parse_args()

    try:
        args.holds = {}
        for entry in args.hold:
            name, _, value = entry.partition("=")
            if not value:
                raise FlushError(f"--hold {entry} is not PORT=VALUE")
            args.holds[name] = int(value, 0)
        if args.models:
            missing = write_models(Path(args.models).resolve(), load_cells())
            print(f"scan flush: models written to {args.models}, {len(missing)} cells without a function")
            return 0
        if args.selftest:
            if args.netlist and not (args.top and args.chains and args.clock):
                raise FlushError("--selftest with a netlist needs --top, --chains and --clock")
            selftest(args)
            return 0
        if not (args.netlist and args.top and args.chains and args.clock):
            raise FlushError("give a netlist, --top, --chains and --clock")
        out = Path(args.out) / args.top
        passed, _ = flush([Path(n) for n in args.netlist], args.top, args.chains, args.clock, args.holds, out,
                          seed=args.seed, extra=args.extra, timeout=args.timeout, simulator=args.simulator,
                          models_dir=Path(args.out) / "cells")
    except FlushError as error:
        print(f"scan flush: FAIL: {error}")
        return 1
    print(f"scan flush: {'PASS' if passed else 'FAIL'}: {args.top}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
