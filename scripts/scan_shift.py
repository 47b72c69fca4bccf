#!/usr/bin/env python3
"""Scan shift check of one level's netlist: harness, chain trace and verdict."""

import argparse
import json
import re
import sys
from pathlib import Path

SHIFT_PERIOD_NS = 10
EXTRA_CYCLES = 64
MIN_WINDOW = 32
SEQUENCE_WORD = 32

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
    r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")
PRIMITIVE = re.compile(r"^\s*(buf|not|and|or|nand|nor|xor|xnor|bufif[01]|notif[01]|altos_\w+)\s*\(", re.M)
SPECIFY = re.compile(r"\bspecify\b.*?\bendspecify\b", re.S)
CELL_FLAVOUR = re.compile(r"\b(\w+_ASAP7_75t_)(L|SL|SRAM)\b")
KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_*.v", "asap7sc7p5t_INVBUF_RVT_TT_*.v", "asap7sc7p5t_OA_RVT_TT_*.v",
              "asap7sc7p5t_SEQ_RVT_TT_*.v", "asap7sc7p5t_SIMPLE_RVT_TT_*.v", "empty.v")


# Cell and block models

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.kind = "logic"

    def classify(self, body):
        inputs = [pin for pin, way in self.directions.items() if way == "input"]
        outputs = [pin for pin, way in self.directions.items() if way == "output"]
        primitives = PRIMITIVE.findall(SPECIFY.sub("", body))
        if "SI" in inputs and "SE" in inputs and ("QN" in outputs or "Q" in outputs):
            self.kind = "scan_flop"
        elif len(inputs) == 1 and len(outputs) == 1 and primitives in (["buf"], ["not"]):
            self.kind = "buffer" if primitives == ["buf"] else "inverter"
        elif any(primitive.startswith("altos_dff") for primitive in primitives):
            self.kind = "flop"


class Library(dict):
    """Cells by name. The LVT, SLVT and SRAM flavours share the RVT cell's pins and function."""

    def __missing__(self, name):
        plain = CELL_FLAVOUR.sub(r"\g<1>R", name)
        if plain == name or not dict.__contains__(self, plain):
            raise KeyError(name)
        return self[plain]

    def __contains__(self, name):
        try:
            self[name]
        except KeyError:
            return False
        return True

    def get(self, name, default=None):
        return self[name] if name in self else default


def read_models(paths):
    cells = Library()
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in MODULE.finditer(text):
            cell = Cell(match[1])
            for declaration in DECLARATION.finditer(match[2]):
                way, msb, lsb, names = declaration.groups()
                for name in re.split(r"\s*,\s*", names.strip()):
                    cell.directions[name] = way
                    if msb is not None:
                        cell.ranges[name] = (int(msb), int(lsb))
            cell.classify(match[2])
            cells[cell.name] = cell
    return cells


# Structural netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.kind = "block"


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens_of(text):
    for token in TOKEN.findall(text):
        if not token.startswith(("//", "/*")):
            yield token


def bits_of(range_pair):
    msb, lsb = range_pair
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens_of(text))
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ValueError(f"netlist: expected {expected!r} but found {token!r} at token {self.at}")
        self.at += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(token.lstrip("\\"))
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, way):
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take().lstrip("\\")
            if way != "wire":
                module.directions[name] = way
            if width:
                module.ranges[name] = width
            if self.take() == ";":
                return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token[0].isdigit():
            size, _, value = token.partition("'")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            if base == "b":
                return [f"1'b{digit}" for digit in digits.rjust(int(size), "0")[-int(size):]]
            number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        name = token.lstrip("\\")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return [f"{name}[{bit}]" for bit in bits_of((high, low))]
        if name in module.ranges:
            return [f"{name}[{bit}]" for bit in bits_of(module.ranges[name])]
        return [name]

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        instance = Instance(cell, self.take().lstrip("\\"))
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take().lstrip("\\")
            self.take("(")
            nets = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = nets
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlist(path):
    return Parser(Path(path).read_text(errors="replace")).modules()


# Chain trace

class Connectivity:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.drivers = {}
        self.by_name = {}
        self.unknown_cells = set()
        for instance in module.instances:
            self.by_name[instance.name] = instance
            cell = library.get(instance.cell)
            if cell is None:
                self.unknown_cells.add(instance.cell)
                continue
            for pin, nets in instance.pins.items():
                if cell.directions.get(pin) != "output":
                    continue
                for key, net in self.pin_bits(cell, pin, nets):
                    self.drivers.setdefault(self.root(net), []).append((instance, key))
        self.inputs = {}
        for port, way in module.directions.items():
            if way == "input":
                for net in self.port_bits(port):
                    self.inputs[self.root(net)] = net

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, a, b):
        a, b = self.root(a), self.root(b)
        if a != b:
            self.parent[a] = b

    def port_bits(self, port):
        if port in self.module.ranges:
            return [f"{port}[{bit}]" for bit in bits_of(self.module.ranges[port])]
        return [port]

    @staticmethod
    def pin_bits(cell, pin, nets):
        if pin in cell.ranges:
            return [(f"{pin}[{bit}]", net) for bit, net in zip(bits_of(cell.ranges[pin]), nets)]
        return [(pin, net) for net in nets[:1]]

    def net_at(self, instance, key):
        pin = key.partition("[")[0]
        nets = instance.pins.get(pin, [])
        cell = self.library[instance.cell]
        for found, net in self.pin_bits(cell, pin, nets):
            if found == key:
                return net
        return None


def trace(connectivity, port, blocks, cache):
    """Walk from scan_out[port] back to a scan input, counting flops and inverting stages."""
    result = {"flops": [], "inversions": 0, "source": None, "error": None, "through": []}
    net = f"scan_out[{port}]"
    place = f"port scan_out[{port}]"
    seen = set()
    while True:
        root = connectivity.root(net)
        if root in seen:
            result["error"] = f"loop at net {net}"
            return result
        seen.add(root)
        if root in connectivity.inputs:
            source = connectivity.inputs[root]
            found = re.fullmatch(r"scan_in\[(\d+)\]", source)
            if not found:
                result["error"] = f"reaches input {source}, not a scan input"
                return result
            result["source"] = int(found[1])
            return result
        if root.startswith("1'b"):
            result["error"] = f"{place} is tied to {root}"
            return result
        drivers = connectivity.drivers.get(root, [])
        if len(drivers) != 1:
            result["error"] = f"net {net} at the {place} has {len(drivers) or 'no'} driver{'s' * (len(drivers) != 1)}"
            return result
        instance, key = drivers[0]
        cell = connectivity.library[instance.cell]
        if cell.kind == "scan_flop":
            result["flops"].append(instance.name)
            result["inversions"] += key == "QN"
            next_net = connectivity.net_at(instance, "SI")
            place = f"scan input of {instance.name}"
        elif cell.kind in ("buffer", "inverter"):
            result["inversions"] += cell.kind == "inverter"
            input_pin = next(pin for pin, way in cell.directions.items() if way == "input")
            next_net = connectivity.net_at(instance, input_pin)
            place = f"input of {instance.name}"
        elif instance.cell in blocks:
            found = re.fullmatch(r"scan_out\[(\d+)\]", key)
            if not found:
                result["error"] = f"reaches {instance.name} pin {key}"
                return result
            key = (instance.cell, int(found[1]))
            if key not in cache:
                cache[key] = trace(blocks[instance.cell], key[1], {}, cache)
            inner = cache[key]
            if inner["error"]:
                result["error"] = f"inside {instance.name}: {inner['error']}"
                return result
            result["flops"] += [f"{instance.name}/{name}" for name in inner["flops"]]
            result["inversions"] += inner["inversions"]
            result["through"].append([instance.name, int(found[1])])
            next_net = connectivity.net_at(instance, f"scan_in[{inner['source']}]")
            place = f"pin scan_in[{inner['source']}] of {instance.name}"
        else:
            result["error"] = f"reaches {instance.name} ({instance.cell}) pin {key}"
            return result
        if next_net is None:
            result["error"] = f"nothing drives the {place}"
            return result
        net = next_net


def cells_of_kind(connectivity, kind):
    return {instance.name for instance in connectivity.module.instances
            if instance.cell in connectivity.library and connectivity.library[instance.cell].kind == kind}


# Chain report of the flow

def read_report(path):
    rows = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) == 5 and fields[0].isdigit():
            chain, clock, flops, first, last = fields
            rows[int(chain)] = {"clock": clock, "flops": int(flops),
                                "first": first.replace("\\", ""), "last": last.replace("\\", "")}
    return rows


# Harness

def harness(module, design, ports, cycles):
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + (design.get("more_resets") or [])
    inactive = {reset["port"]: "1'b1" if reset["active"] == "low" else "1'b0" for reset in resets}
    connections = []
    for port in module.ports:
        way = module.directions[port]
        if port in clocks:
            value = "clock"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif port in inactive:
            value = inactive[port]
        elif way == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    connections = ",\n".join(connections)
    words = ", ".join(["$urandom"] * ((ports + SEQUENCE_WORD - 1) // SEQUENCE_WORD))
    half = SHIFT_PERIOD_NS / 2
    return f"""`timescale 1ns/1ps
module scan_shift_tb;

  logic clock = 1'b0;
  logic [{ports - 1}:0] scan_in = '0;
  wire [{ports - 1}:0] scan_out;

  {module.name} dut (
{connections}
  );

  always #{half:g} clock = ~clock;

  // Each line holds the bits applied for the next edge and the outputs 1 ns ahead of it
  initial begin
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clock);
      scan_in = {{{words}}};
      #{half - 1:g};
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
"""


def flavour_copies(netlists, models, out):
    """Models of the LVT, SLVT and SRAM flavours, renamed from the kit's RVT files."""
    flavours = set()
    for path in netlists:
        flavours |= {match[2] for match in CELL_FLAVOUR.finditer(Path(path).read_text(errors="replace"))}
    copies = []
    for flavour in sorted(flavours):
        for model in models:
            text = Path(model).read_text(errors="replace")
            copy = out / "cells" / f"{Path(model).stem}_{flavour}.v"
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(re.sub(r"\b(\w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", text))
            copies.append(copy)
    return copies


def prepare(options):
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []
    block_entries = []
    for entry in options.block:
        name, _, paths = entry.partition("=")
        netlist, _, report = paths.partition(",")
        block_entries.append((name, netlist, report))

    # Cell models, with the other flavours renamed from the kit's RVT files
    kit = Path(options.cell_models)
    models = [sorted(kit.glob(pattern)) for pattern in KIT_MODELS]
    if not all(models):
        sys.exit(f"scan_shift: no cell models under {kit}")
    models = [found[-1] for found in models]
    models += flavour_copies([options.netlist] + [netlist for _, netlist, _ in block_entries], models, out)
    library = read_models(models + options.model)

    # Hardened blocks, each seen from the level as a cell with its ports
    blocks = {}
    block_reports = {}
    for name, netlist, report in block_entries:
        module = read_netlist(netlist)[name]
        library[name] = Cell(name)
        library[name].directions = dict(module.directions)
        library[name].ranges = dict(module.ranges)
        library[name].kind = "block"
        blocks[name] = Connectivity(module, library)
        block_reports[name] = read_report(report)

    modules = read_netlist(options.netlist)
    if options.level not in modules:
        sys.exit(f"scan_shift: {options.netlist} holds no module {options.level}")
    module = modules[options.level]
    if "scan_out" not in module.ranges or module.ranges.get("scan_in") != module.ranges["scan_out"]:
        sys.exit(f"scan_shift: {options.level} has no matching scan_in and scan_out buses")
    connectivity = Connectivity(module, library)
    unknown = connectivity.unknown_cells | {cell for block in blocks.values() for cell in block.unknown_cells}
    if unknown:
        problems.append(f"no simulation model for {', '.join(sorted(unknown))}")
    ports = len(connectivity.port_bits("scan_out"))

    # A stub of a block in the level's netlist would clash with the block's own netlist
    level_netlist = Path(options.netlist)
    stubs = [name for name in blocks if name in modules]
    if stubs:
        text = level_netlist.read_text(errors="replace")
        for name in stubs:
            text = re.sub(rf"^\s*module\s+{name}\b.*?^\s*endmodule\s*$", "", text, flags=re.S | re.M)
        level_netlist = out / f"{options.level}_without_blocks.v"
        level_netlist.write_text(text)

    # Expected rows: block chains first, by instance number, then the level's own
    block_instances = sorted((instance for instance in module.instances if instance.cell in blocks),
                             key=lambda instance: int(re.search(r"(\d*)$", instance.name)[1] or 0))
    expected = {}
    for instance in block_instances:
        rows = block_reports[instance.cell]
        for chain in range(len(blocks[instance.cell].port_bits("scan_out"))):
            port = len(expected)
            if chain in rows:
                row = dict(rows[chain])
                row["first"] = f"{instance.name}/{row['first']}"
                row["last"] = f"{instance.name}/{row['last']}"
            else:
                row = {"missing": f"the {instance.cell} report has no chain {chain}"}
            row["block"] = [instance.name, chain]
            expected[port] = row
    for chain, row in read_report(options.report).items():
        if chain in expected:
            problems.append(f"report row {chain} falls on a block chain's port")
        elif chain >= ports:
            problems.append(f"report row {chain} has no port scan_out[{chain}]")
        else:
            expected[chain] = row

    # Trace of every chain
    cache = {}
    chains = []
    inside = set()
    for port in range(ports):
        row = expected.get(port, {"missing": "no row in the report"})
        found = trace(connectivity, port, blocks, cache)
        inside |= set(found["flops"])
        whole = found["flops"] and not found["error"]
        chains.append({
            "port": port,
            "clock": row.get("clock", "-"),
            "report_flops": row.get("flops"),
            "report_first": row.get("first"),
            "report_last": row.get("last"),
            "report_missing": row.get("missing"),
            "block": row.get("block"),
            "traced_flops": None if found["error"] else len(found["flops"]),
            "traced_first": found["flops"][-1] if whole else None,
            "traced_last": found["flops"][0] if whole else None,
            "inversions": found["inversions"],
            "source": found["source"],
            "through": found["through"],
            "trace_error": found["error"],
        })
    def count(kind):
        return len(cells_of_kind(connectivity, kind)) + sum(
            len(cells_of_kind(blocks[instance.cell], kind)) for instance in block_instances)

    outside = count("scan_flop") - len(inside)
    plain_flops = count("flop")

    # Harness, file list and expectations
    longest = max([chain["report_flops"] or 0 for chain in chains] + [chain["traced_flops"] or 0 for chain in chains])
    cycles = 2 * longest + EXTRA_CYCLES
    (out / "harness.sv").write_text(harness(module, json.loads(Path(options.design).read_text()), ports, cycles))
    files = models + [Path(path) for path in options.model] + \
        [Path(netlist) for _, netlist, _ in block_entries] + [level_netlist, out / "harness.sv"]
    (out / "files.f").write_text("".join(f"{path.resolve()}\n" for path in files))
    (out / "chains.json").write_text(json.dumps({
        "level": options.level, "netlist": options.netlist, "ports": ports, "cycles": cycles,
        "outside": outside, "plain_flops": plain_flops, "problems": problems, "chains": chains}, indent=1))
    print(f"scan_shift: {options.level} has {ports} chains, {cycles} shift cycles, "
          f"{sum(chain['traced_flops'] or 0 for chain in chains)} flops traced")


# Verdict

def measure(applied, seen):
    """Shortest delay at which the output repeats the input, plain or inverted, to the end."""
    inverted = applied.translate(str.maketrans("01", "10"))
    for delay in range(len(applied) - MIN_WINDOW + 1):
        tail = seen[delay:]
        if tail == applied[:len(tail)]:
            return delay, False
        if tail == inverted[:len(tail)]:
            return delay, True
    return None, None


def check(options):
    setup = json.loads((Path(options.out) / "chains.json").read_text())
    ports = setup["ports"]
    failures = list(setup["problems"])
    applied = [[] for _ in range(ports)]
    seen = [[] for _ in range(ports)]
    cycles = 0
    done = False
    try:
        lines = Path(options.log).read_text(errors="replace").splitlines()
    except OSError as error:
        lines = []
        failures.append(f"no simulation log: {error}")
    for line in lines:
        fields = line.split()
        if fields[:2] == ["SHIFT", "DONE"]:
            done = True
        elif len(fields) == 4 and fields[:2] == ["SHIFT", str(cycles)] and len(fields[2]) == len(fields[3]) == ports:
            for port in range(ports):
                applied[port].append(fields[2][ports - 1 - port])
                seen[port].append(fields[3][ports - 1 - port])
            cycles += 1
    if not done or cycles != setup["cycles"]:
        failures.append(f"the simulation gave {cycles} of {setup['cycles']} shift cycles"
                        + ("" if done else " and did not finish"))

    print(f"{'chain':>5}  {'clock':<9} {'report':>6} {'traced':>6} {'measured':>8}  {'polarity':<9} "
          f"{'x':>4}  result")
    failing = []
    for chain in setup["chains"]:
        port = chain["port"]
        reasons = []
        length = chain["report_flops"]
        inverted_expected = chain["inversions"] % 2 == 1
        if chain["report_missing"]:
            reasons.append(chain["report_missing"])
        if chain["trace_error"]:
            reasons.append(f"trace: {chain['trace_error']}")
        else:
            if chain["source"] != port:
                reasons.append(f"trace: starts at scan_in[{chain['source']}]")
            if length is not None and chain["traced_flops"] != length:
                reasons.append(f"trace: {chain['traced_flops']} flops against {length} in the report")
            if chain["block"] and chain["through"] != [chain["block"]]:
                reasons.append(f"trace: runs through {chain['through']}, not {chain['block']}")
            for end in ("first", "last"):
                if chain[f"report_{end}"] and chain[f"traced_{end}"] != chain[f"report_{end}"]:
                    reasons.append(f"trace: {end} flop {chain[f'traced_{end}']}, report {chain[f'report_{end}']}")

        applied_bits = "".join(applied[port])
        seen_bits = "".join(seen[port])
        if set(applied_bits) - {"0", "1"}:
            reasons.append("unknown on scan_in")
        delay, inverted = measure(applied_bits, seen_bits) if cycles else (None, None)
        fill = length if length is not None else (delay or 0)
        unknown = sum(bit not in "01" for bit in seen_bits[fill:])
        if delay is None:
            reasons.append("scan_out never repeats scan_in")
        else:
            if length is not None and delay != length:
                reasons.append(f"shifts through {delay} stages against {length} in the report")
            if not chain["trace_error"] and inverted != inverted_expected:
                reasons.append(f"{'inverted' if inverted else 'plain'} output, "
                               f"{chain['inversions']} inverting stages traced")
        if unknown:
            reasons.append(f"{unknown} unknown scan_out samples after the chain filled")

        polarity = "-" if delay is None else ("inverted" if inverted else "plain")
        verdict = "pass" if not reasons else "FAIL " + "; ".join(reasons)
        print(f"{port:>5}  {chain['clock']:<9} {str(length):>6} {str(chain['traced_flops']):>6} "
              f"{'-' if delay is None else delay:>8}  {polarity:<9} {unknown:>4}  {verdict}")
        if reasons:
            failing.append(port)

    for failure in failures:
        print(f"FAIL {setup['level']}: {failure}")
    if setup["outside"]:
        print(f"note: {setup['outside']} scan flops of {setup['level']} are in no chain")
    if setup["plain_flops"]:
        print(f"note: {setup['plain_flops']} flops of {setup['level']} have no scan input")
    passed = len(setup["chains"]) - len(failing)
    print(f"scan_shift {setup['level']}: {len(setup['chains'])} chains, {passed} passed, {len(failing)} failed")

    if options.expect_failing is None:
        return 0 if not failing and not failures else 1
    expected = sorted(int(port) for port in options.expect_failing.split(",") if port)
    if failing == expected and not failures:
        print(f"selftest: exactly the spoiled chains fail ({', '.join(map(str, expected))})")
        return 0
    print(f"selftest: chains {failing} failed where {expected} were spoiled")
    return 1


# Spoiled copies for the self-test

def spoil(options):
    kit = Path(options.cell_models)
    library = read_models([sorted(kit.glob(pattern))[-1] for pattern in KIT_MODELS])
    module = read_netlist(options.netlist)[options.level]
    connectivity = Connectivity(module, library)
    text = Path(options.netlist).read_text(errors="replace")
    spoiled = []
    for line in Path(options.case).read_text().splitlines():
        fields = line.split("#")[0].split()
        if not fields:
            continue
        action, chain, position = fields[0], int(fields[1]), int(fields[2])
        flops = trace(connectivity, chain, {}, {})["flops"][::-1]
        lowest = 2 if action == "skip" else 1
        if not lowest <= position <= len(flops):
            sys.exit(f"scan_shift: chain {chain} has no flop {position} to {action}")
        target = connectivity.by_name[flops[position - 1]]
        if action == "skip":
            replacement = escaped(connectivity.net_at(connectivity.by_name[flops[position - 2]], "SI"))
        else:
            replacement = {"tie": "1'b1", "cut": ""}[action]
        found = re.search(re.escape(escaped(target.name)) + r"\s*\((.*?)\);", text, re.S)
        if not found:
            sys.exit(f"scan_shift: no instance {target.name} in {options.netlist}")
        pins = re.sub(r"\.SI\((.*?)\)(?=\s*(?:[,)]|$))", lambda _: f".SI({replacement})", found[1], flags=re.S)
        text = text[:found.start(1)] + pins + text[found.end(1):]
        spoiled.append(chain)
        print(f"spoiled: chain {chain} flop {position} ({target.name}): {action}")
    Path(options.out).write_text(text)
    print(",".join(map(str, sorted(set(spoiled)))))


def escaped(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    found = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]", name)
    return f"{found[1]}[{found[2]}]" if found else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare", help="trace the chains and write the harness")
    command.add_argument("--level", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--report", required=True, help="the flow's scan_chains.rpt of the level")
    command.add_argument("--design", required=True, help="the level's designs/*.json, for clocks and resets")
    command.add_argument("--cell-models", required=True, help="the kit's Verilog cell models")
    command.add_argument("--model", action="append", default=[], help="a model of a macro")
    command.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST,REPORT",
                         help="a hardened block placed in the level")
    command.add_argument("--out", required=True)

    command = commands.add_parser("check", help="judge the simulation's log")
    command.add_argument("--out", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--expect-failing", help="chains that a spoiled netlist must fail, and no others")

    command = commands.add_parser("spoil", help="copy a netlist with some chains broken")
    command.add_argument("--level", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--case", required=True)
    command.add_argument("--cell-models", required=True)
    command.add_argument("--out", required=True)

    options = parser.parse_args()
    if options.command == "prepare":
        prepare(options)
        return 0
    if options.command == "spoil":
        spoil(options)
        return 0
    return check(options)


if __name__ == "__main__":
    sys.exit(main())
