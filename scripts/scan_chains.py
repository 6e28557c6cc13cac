#!/usr/bin/env python3
"""Scan chains of a gate-level netlist: trace, shift bench and damaged copies"""

import argparse
import fnmatch
import glob
import json
import os
import random
import re
import sys
import time

MAX_FLOPS = 2500
FIRST_STAGE = "*stage1*"

# ----------------------------------------------------------------------------
# Structural Verilog

TOKEN = re.compile(r"""
    (?P<ws>\s+)
  | (?P<esc>\\\S+)
  | (?P<num>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<id>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<str>"[^"]*")
  | (?P<punct>[()\[\]{}:;,.=#])
  | (?P<other>.)
""", re.VERBOSE)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def tokens(text):
    out = []
    for match in TOKEN.finditer(strip_comments(text)):
        kind = match.lastgroup
        if kind == "ws":
            continue
        value = match.group()
        if kind == "esc":
            value = value[1:]
        out.append((kind, value))
    return out


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}       # name -> direction
        self.ranges = {}      # name -> (msb, lsb)
        self.insts = []       # (cell, name, {pin: [bit, ..] msb first})
        self.assigns = []     # (lhs bits, rhs bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def width(self, name):
        return len(self.bits(name))


def const_bits(value):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", value)
    if not match:
        width, digits, base = 32, bin(int(value))[2:], "b"
    else:
        width = int(match.group(1) or 32)
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower()
    if base == "b":
        raw = digits
    elif base == "h":
        raw = "".join("xxxx" if c == "x" else "zzzz" if c == "z" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        raw = "".join("xxx" if c == "x" else "zzz" if c == "z" else format(int(c, 8), "03b") for c in digits)
    else:
        raw = bin(int(digits))[2:]
    raw = raw.rjust(width, "0")[-width:]
    return [f"1'b{c}" for c in raw]


class Parser:
    def __init__(self, toks):
        self.toks = toks
        self.pos = 0

    def peek(self, offset=0):
        index = self.pos + offset
        return self.toks[index] if index < len(self.toks) else (None, None)

    def take(self, expect=None):
        tok = self.toks[self.pos]
        if expect is not None and tok[1] != expect:
            raise SyntaxError(f"expected {expect!r}, found {tok[1]!r} at token {self.pos}")
        self.pos += 1
        return tok

    def skip_to(self, value):
        while self.toks[self.pos][1] != value:
            self.pos += 1
        self.pos += 1

    def modules(self):
        found = {}
        while self.pos < len(self.toks):
            kind, value = self.take()
            if kind == "id" and value == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range_(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.skip_balanced_after("#")
        if self.peek()[1] == "(":
            self.take("(")
            direction, rng = None, None
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout"):
                    direction, rng = value, None
                elif value == "[":
                    self.pos -= 1
                    rng = self.range_()
                elif value in ("wire", "logic", "reg", ","):
                    continue
                elif kind in ("id", "esc"):
                    module.port_order.append(value)
                    if direction:
                        module.ports[value] = direction
                        if rng:
                            module.ranges[value] = rng
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
                self.declaration(module, value)
            elif value == "assign":
                self.assign(module)
            elif value in ("specify", "initial", "always", "function", "task", "generate", "parameter", "localparam"):
                self.skip_to(";")
            elif kind in ("id", "esc"):
                self.instance(module, value)
            elif value == ";":
                continue
            else:
                raise SyntaxError(f"unexpected {value!r} in module {module.name}")

    def skip_balanced_after(self, first):
        self.take(first)
        depth = 0
        while True:
            value = self.take()[1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def declaration(self, module, kind):
        rng = None
        while True:
            tok_kind, value = self.take()
            if value == ";":
                return
            if value == "[":
                self.pos -= 1
                rng = self.range_()
            elif value in ("wire", "logic", "reg", "signed", ","):
                continue
            elif tok_kind in ("id", "esc"):
                if kind in ("input", "output", "inout"):
                    module.ports[value] = kind
                if rng:
                    module.ranges[value] = rng

    def expr(self, module):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                if self.peek()[1] == "}":
                    self.take()
                    return bits
                bits.extend(self.expr(module))
                if self.peek()[1] == ",":
                    self.take()
        if kind == "num":
            return const_bits(value)
        if kind in ("id", "esc"):
            if self.peek()[1] == "[":
                self.take("[")
                first = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    second = int(self.take()[1])
                    self.take("]")
                    step = -1 if first >= second else 1
                    return [f"{value}[{i}]" for i in range(first, second + step, step)]
                self.take("]")
                return [f"{value}[{first}]"]
            return module.bits(value)
        raise SyntaxError(f"unexpected {value!r} in an expression of {module.name}")

    def assign(self, module):
        lhs = self.expr(module)
        self.take("=")
        rhs = self.expr(module)
        self.take(";")
        module.assigns.append((lhs, rhs))

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.skip_balanced_after("#")
        name = self.take()[1]
        conns = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expr(module)
            self.take(")")
            conns[pin] = bits
        self.take(")")
        self.take(";")
        module.insts.append((cell, name, conns))


def read_modules(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        return Parser(tokens(handle.read())).modules()


# ----------------------------------------------------------------------------
# Cell classes from the models

class Cell:
    def __init__(self, name, pins, kind, inverting=False, edge="pos", source=None):
        self.name = name
        self.pins = pins          # pin -> direction
        self.kind = kind          # buf inv scanflop flop icg tie logic macro block empty
        self.inverting = inverting
        self.edge = edge
        self.source = source

    def inputs(self):
        return [p for p, d in self.pins.items() if d == "input"]

    def outputs(self):
        return [p for p, d in self.pins.items() if d == "output"]


def classify(name, pins, function):
    """Class of a kit cell from its pins and the primitives of its function."""
    inputs = [p for p, d in pins.items() if d == "input"]
    outputs = [p for p, d in pins.items() if d == "output"]
    prims = re.findall(r"^\s*(\w+)\s*\(([^;]*)\)\s*;", function, flags=re.M)
    if not pins:
        return Cell(name, pins, "empty")
    if "SI" in pins and "SE" in pins and "CLK" in pins:
        out = "QN" if "QN" in pins else "Q"
        edge = "pos"
        for prim, args in prims:
            if prim == "not" and args.replace(" ", "").endswith(",delayed_CLK"):
                edge = "neg"
        return Cell(name, pins, "scanflop", inverting=(out == "QN"), edge=edge)
    if "GCLK" in pins:
        return Cell(name, pins, "icg")
    if len(outputs) == 1 and not inputs and prims and prims[0][0] == "buf":
        return Cell(name, pins, "tie")
    if len(inputs) == 1 and len(outputs) == 1 and len(prims) == 1 and prims[0][0] in ("buf", "not"):
        return Cell(name, pins, "buf" if prims[0][0] == "buf" else "inv", inverting=prims[0][0] == "not")
    if "CLK" in pins and any(p.startswith("altos_dff") for p, _ in prims):
        return Cell(name, pins, "flop")
    return Cell(name, pins, "logic")


def read_kit_models(paths):
    """Cells of the kit's Verilog models: pins and class, with their text."""
    cells = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", text, flags=re.M | re.S):
            name, body = match.group(1), match.group(4)
            order = [p.strip() for p in (match.group(3) or "").split(",") if p.strip()]
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", body, flags=re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            pins = {p: pins[p] for p in order if p in pins}
            function = body.split("// Timing")[0]
            cell = classify(name, pins, function)
            cell.source = path
            cell.order = order
            cells[name] = cell
    return cells


def read_sv_models(paths):
    """Cells of the project's SystemVerilog models (ANSI headers)."""
    cells = {}
    for path in paths:
        with open(path, encoding="utf-8") as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, flags=re.S):
            name, header, body = match.groups()
            pins = {}
            for direction, pin in re.findall(r"\b(input|output|inout)\b[^,]*?(\w+)\s*(?:,|$)", header):
                pins[pin] = direction
            kind = "icg" if "GCLK" in pins else "macro"
            cell = Cell(name, pins, kind, source=path)
            cell.order = list(pins)
            cells[name] = cell
    return cells


VT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")


def vt_wrappers(kit, defined, wanted):
    """Modules for the cells of other thresholds than the kit's models.

    The kit's Verilog has the RVT cells only. An LVT or SLVT cell behaves
    as its RVT twin, so each missing one is a wrapper around that twin."""
    lines = ["// Threshold twins of the kit's RVT models, written by scripts/scan_chains.py",
             "// Each LVT or SLVT cell instantiates its RVT model; nothing else.", ""]
    made = []
    for name in sorted(wanted):
        match = VT_SUFFIX.match(name)
        if not match or name in defined:
            continue
        twin = match.group(1) + "R"
        if twin not in kit:
            continue
        cell = kit[twin]
        order = cell.order
        lines.append(f"module {name} ({', '.join(order)});")
        for pin in order:
            lines.append(f"  {cell.pins[pin]} {pin};")
        if order:
            conns = ", ".join(f".{p}({p})" for p in order)
            lines.append(f"  {twin} u_twin ({conns});")
        lines.append("endmodule")
        lines.append("")
        made.append(name)
    return "\n".join(lines), made


def cell_of(library, kit, name):
    """A cell class, with LVT and SLVT cells taking their RVT twin's."""
    if name in library:
        return library[name]
    match = VT_SUFFIX.match(name)
    if match and match.group(1) + "R" in kit:
        return kit[match.group(1) + "R"]
    return None


# ----------------------------------------------------------------------------
# Connectivity and tracing

class Netlist:
    """Bit-level drivers of one module, with assigns as aliases."""

    def __init__(self, module, library, kit):
        self.module = module
        self.parent = {}
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self.union(left, right)
        self.driver = {}
        self.unknown_cells = set()
        for direction in ("input", "inout"):
            for port, pdir in module.ports.items():
                if pdir == direction:
                    for bit in module.bits(port):
                        self.driver[self.find(bit)] = ("port", port, bit)
        for index, (cell_name, inst, conns) in enumerate(module.insts):
            cell = cell_of(library, kit, cell_name)
            if cell is None:
                self.unknown_cells.add(cell_name)
                continue
            for pin, bits in conns.items():
                if cell.pins.get(pin) == "output":
                    for offset, bit in enumerate(bits):
                        if bit.startswith("1'b"):
                            continue
                        self.driver[self.find(bit)] = ("inst", index, pin, offset)
        self.library = library
        self.kit = kit

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            # keep a constant as the root so that it is seen
            if rb.startswith("1'b"):
                ra, rb = rb, ra
            self.parent[rb] = ra

    def cell(self, index):
        return cell_of(self.library, self.kit, self.module.insts[index][0])

    def input_bit(self, index, pin, offset=0):
        bits = self.module.insts[index][2].get(pin, [])
        return bits[offset] if offset < len(bits) else None


def clock_root(net, netlist, memo):
    """Port and edge that clock a net, through buffers, inverters and gates."""
    start = netlist.find(net)
    if start in memo:
        return memo[start]
    invert = False
    bit = start
    seen = set()
    result = None
    for _ in range(10000):
        bit = netlist.find(bit)
        if bit in seen:
            result = ("loop", None)
            break
        seen.add(bit)
        driver = netlist.driver.get(bit)
        if driver is None:
            result = (f"undriven net {bit}", None)
            break
        if driver[0] == "port":
            result = (driver[2], invert)
            break
        _, index, pin, _ = driver
        cell = netlist.cell(index)
        if cell.kind == "buf":
            bit = netlist.input_bit(index, cell.inputs()[0])
        elif cell.kind == "inv":
            invert = not invert
            bit = netlist.input_bit(index, cell.inputs()[0])
        elif cell.kind == "icg":
            bit = netlist.input_bit(index, "CLK" if "CLK" in cell.pins else cell.inputs()[0])
        else:
            result = (f"{cell.name} {netlist.module.insts[index][1]}", None)
            break
        if bit is None:
            result = ("open clock pin", None)
            break
    memo[start] = result
    return result


def clock_name(root, edge):
    """A flop's clock as 'clk' (rising) or '~clk' (falling)."""
    port, inverted = root
    if inverted is None:
        return f"?{port}"
    falling = (edge == "neg") != inverted
    return ("~" if falling else "") + port


class LevelTrace:
    """Every chain of one module, traced and checked."""

    def __init__(self, module, library, kit, blocks, max_flops, first_stage):
        self.module = module
        self.netlist = Netlist(module, library, kit)
        self.blocks = blocks              # module name -> LevelTrace
        self.max_flops = max_flops
        self.first_stage = first_stage
        self.chains = {}
        self.errors = []
        self.orphans = []
        self.memo = {}
        self.run()

    def port_bit(self, port, index):
        return f"{port}[{index}]" if port in self.module.ranges else port

    def count(self, port):
        return self.module.width(port) if port in self.module.ports else 0

    def run(self):
        if self.netlist.unknown_cells:
            self.errors.append("cells without a model: " + ", ".join(sorted(self.netlist.unknown_cells)))
        count = self.count("scan_out")
        if count == 0:
            self.errors.append(f"{self.module.name} has no scan_out port")
        if self.count("scan_in") != count:
            self.errors.append(f"{self.module.name}: scan_in has {self.count('scan_in')} bits, scan_out {count}")
        on_chain = set()
        for index in range(count):
            chain = self.trace(index)
            self.chains[index] = chain
            on_chain.update(chain.get("own_flops", []))
            for problem in chain["errors"]:
                self.errors.append(f"chain {index}: {problem}")
        for inst_index, (cell_name, name, _) in enumerate(self.module.insts):
            cell = self.netlist.cell(inst_index)
            if cell is not None and cell.kind == "scanflop" and inst_index not in on_chain:
                self.orphans.append(name)
        if self.orphans:
            self.errors.append(f"{len(self.orphans)} scan flops on no chain, e.g. {', '.join(self.orphans[:5])}")

    def trace(self, index):
        netlist = self.netlist
        target = netlist.find(self.port_bit("scan_in", index))
        bit = self.port_bit("scan_out", index)
        stages = []        # from scan_out back to scan_in
        own = []
        inverted = False
        length = 0
        buffers = inverters = 0
        clocks = {}
        errors = []
        seen = set()
        segments = []
        while True:
            bit = netlist.find(bit)
            if bit == target:
                break
            driver = netlist.driver.get(bit)
            if bit.startswith("1'b"):
                errors.append(f"broken: tied to {bit} after {length} flops from scan_out")
                break
            if driver is None:
                errors.append(f"broken: net {bit} has no driver, {length} flops from scan_out")
                break
            if driver[0] == "port":
                errors.append(f"broken: reaches input {driver[2]}, {length} flops from scan_out")
                break
            _, inst_index, pin, offset = driver
            if (inst_index, pin, offset) in seen:
                errors.append(f"broken: loop at {self.module.insts[inst_index][1]}")
                break
            seen.add((inst_index, pin, offset))
            cell_name, inst_name, conns = self.module.insts[inst_index]
            cell = netlist.cell(inst_index)
            if cell.kind == "buf":
                buffers += 1
                bit = netlist.input_bit(inst_index, cell.inputs()[0])
            elif cell.kind == "inv":
                inverters += 1
                inverted = not inverted
                bit = netlist.input_bit(inst_index, cell.inputs()[0])
            elif cell.kind == "scanflop":
                length += 1
                inverted ^= cell.inverting
                own.append(inst_index)
                root = clock_root(netlist.input_bit(inst_index, "CLK"), netlist, self.memo)
                clock = clock_name(root, cell.edge)
                clocks[clock] = clocks.get(clock, 0) + 1
                stages.append(inst_name)
                bit = netlist.input_bit(inst_index, "SI")
            elif cell.kind == "block" and pin == "scan_out":
                block = self.blocks[cell.name]
                sub_index = self.block_index(block, offset)
                sub = block.chains[sub_index]
                if sub["errors"]:
                    errors.append(f"broken inside {inst_name} ({cell.name} chain {sub_index})")
                    break
                length += sub["length"]
                inverted ^= sub["inverted"]
                for clock, flops in sub["clock_counts"].items():
                    mapped = self.map_block_clock(inst_index, clock)
                    clocks[mapped] = clocks.get(mapped, 0) + flops
                stages.extend(f"{inst_name}/{name}" for name in reversed(sub["flops"]))
                segments.append({"instance": inst_name, "chain": sub_index, "length": sub["length"]})
                bit = conns.get("scan_in", [None] * (offset + 1))
                bit = bit[offset] if bit else None
            else:
                errors.append(f"broken: {bit} is driven by {cell_name} {inst_name}.{pin}, "
                              f"{length} flops from scan_out")
                break
            if bit is None:
                errors.append(f"broken: open input on {inst_name}, {length} flops from scan_out")
                break
        flops = list(reversed(stages))
        if length > self.max_flops:
            errors.append(f"{length} flops, more than {self.max_flops}")
        if len(clocks) > 1:
            errors.append("mixes clocks: " + ", ".join(f"{c} {n}" for c, n in sorted(clocks.items())))
        if any(c.startswith("?") for c in clocks):
            errors.append("a flop's clock is not traced to a port")
        if flops and fnmatch.fnmatchcase(flops[-1].split("/")[-1], self.first_stage):
            errors.append(f"ends on a synchronizer's first stage {flops[-1]}")
        return {
            "index": index,
            "length": length,
            "inverted": inverted,
            "polarity": "inverting" if inverted else "non-inverting",
            "clock": ",".join(sorted(clocks)) if clocks else "none",
            "clock_counts": clocks,
            "buffers": buffers,
            "inverters": inverters,
            "first": flops[0] if flops else None,
            "last": flops[-1] if flops else None,
            "segments": list(reversed(segments)),
            "flops": flops,
            "own_flops": own,
            "errors": errors,
        }

    @staticmethod
    def block_index(block, offset):
        # offset counts from the left of the instance's connection
        return int(block.module.bits("scan_out")[offset].split("[")[1].rstrip("]"))

    def map_block_clock(self, inst_index, clock):
        """A block's chain clock, named by the top net on its clock pin."""
        falling = clock.startswith("~")
        port = clock.lstrip("~")
        conns = self.module.insts[inst_index][2]
        bits = conns.get(port.split("[")[0])
        if not bits:
            return f"?{self.module.insts[inst_index][1]}.{port}"
        root = clock_root(bits[0], self.netlist, self.memo)
        if root[1] is None:
            return f"?{root[0]}"
        falling = falling != root[1]
        return ("~" if falling else "") + root[0]


# ----------------------------------------------------------------------------
# Scan enable and scan data

SHOWN_ERRORS = 10


def loads_by_net(netlist):
    """Every input pin, and every output port bit, on each net."""
    module = netlist.module
    loads = {}
    for index, (_, _, conns) in enumerate(module.insts):
        cell = netlist.cell(index)
        for pin, bits in conns.items():
            if cell is not None and cell.pins.get(pin) == "output":
                continue
            for offset, bit in enumerate(bits):
                loads.setdefault(netlist.find(bit), []).append((index, pin, offset))
    for port, direction in module.ports.items():
        if direction != "input":
            for bit in module.bits(port):
                loads.setdefault(netlist.find(bit), []).append((None, port, bit))
    return loads


def buffered_source(netlist, bit):
    """The input port bit behind a net through buffers and inverters, with
    the inverters on the way, or None and what stopped the walk."""
    inverters = 0
    seen = set()
    while True:
        if bit is None:
            return None, inverters, "an open pin"
        bit = netlist.find(bit)
        if bit.startswith("1'b"):
            return None, inverters, f"a tie to {bit}"
        if bit in seen:
            return None, inverters, f"a loop at {bit}"
        seen.add(bit)
        driver = netlist.driver.get(bit)
        if driver is None:
            return None, inverters, f"undriven net {bit}"
        if driver[0] == "port":
            return driver[2], inverters, None
        _, index, pin, _ = driver
        cell = netlist.cell(index)
        if cell.kind not in ("buf", "inv"):
            return None, inverters, f"{cell.name} {netlist.module.insts[index][1]}.{pin}"
        inverters += cell.kind == "inv"
        bit = netlist.input_bit(index, cell.inputs()[0])


def buffered_loads(netlist, loads, bit):
    """Pins and output ports that a net reaches through buffers and
    inverters, with the number of those cells."""
    ends = []
    cells = {"buf": 0, "inv": 0}
    stack = [netlist.find(bit)]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for index, pin, offset in loads.get(net, []):
            cell = netlist.cell(index) if index is not None else None
            if cell is None or cell.kind not in ("buf", "inv"):
                ends.append((index, pin, offset))
                continue
            cells[cell.kind] += 1
            for output in cell.outputs():
                stack.extend(netlist.find(b) for b in netlist.module.insts[index][2].get(output, []))
    return ends, cells


def load_name(netlist, end):
    index, pin, offset = end
    if index is None:
        return f"output port {offset}"
    cell_name, inst_name, conns = netlist.module.insts[index]
    bit = f"[{offset}]" if len(conns.get(pin, [])) > 1 else ""
    return f"{inst_name}.{pin}{bit} ({cell_name})"


def scan_pin(netlist, end, flop_pin, block_pin):
    """Whether a load is a scan flop's flop_pin or a partition's block_pin."""
    index, pin, _ = end
    cell = netlist.cell(index) if index is not None else None
    if cell is None:
        return False
    return (cell.kind == "scanflop" and pin == flop_pin) or (cell.kind == "block" and pin == block_pin)


def shown(errors):
    if len(errors) <= SHOWN_ERRORS:
        return errors
    return errors[:SHOWN_ERRORS] + [f"and {len(errors) - SHOWN_ERRORS} more like these"]


def check_scan_controls(trace):
    """scan_en at 0 must hold SE at 0 on every scan flop, and scan_in must
    reach nothing but SI pins. The func false paths from scan_in rest on
    both. A partition's scan_en and scan_in pins count as such loads, and
    its inside is checked on its own netlist."""
    netlist = trace.netlist
    module = trace.module
    loads = loads_by_net(netlist)
    errors = []
    lines = []

    # SE pins, each traced back to scan_en
    enable_bits = set(module.bits("scan_en")) if module.ports.get("scan_en") == "input" else set()
    if not enable_bits:
        errors.append(f"{module.name} has no scan_en input")
    enable_errors = []
    flops = partitions = held = 0
    for index, (_, inst_name, conns) in enumerate(module.insts):
        cell = netlist.cell(index)
        if cell is None:
            continue
        if cell.kind == "scanflop":
            pins = [("SE", 0)]
            flops += 1
        elif cell.kind == "block" and "scan_en" in cell.pins:
            pins = [("scan_en", offset) for offset in range(max(1, len(conns.get("scan_en", []))))]
            partitions += len(pins)
        else:
            continue
        for pin, offset in pins:
            source, inverters, stop = buffered_source(netlist, netlist.input_bit(index, pin, offset))
            if source is None:
                enable_errors.append(f"{inst_name}.{pin} is driven by {stop}, not from scan_en")
            elif source not in enable_bits:
                enable_errors.append(f"{inst_name}.{pin} is driven from {source}, not from scan_en")
            elif inverters % 2:
                enable_errors.append(f"{inst_name}.{pin} is scan_en inverted, through {inverters} inverters")
            else:
                held += 1
    if flops + partitions == 0:
        errors.append("no SE pin of a scan flop or partition found")
    errors.extend(f"scan_en: {e}" for e in shown(enable_errors))

    # What else scan_en drives, reported only
    others = 0
    tree = {"buf": 0, "inv": 0}
    for bit in sorted(enable_bits):
        ends, cells = buffered_loads(netlist, loads, bit)
        for kind in tree:
            tree[kind] += cells[kind]
        others += sum(not scan_pin(netlist, end, "SE", "scan_en") for end in ends)
    lines.append(f"scan_en SE pins {flops}, partition scan_en pins {partitions}, held at 0 {held}, "
                 f"other loads {others}, buffers {tree['buf']}, inverters {tree['inv']}")

    # scan_in fan-out
    data_bits = module.bits("scan_in") if module.ports.get("scan_in") == "input" else []
    if not data_bits:
        errors.append(f"{module.name} has no scan_in input")
    data_errors = []
    total_si = total_pins = total_others = 0
    for bit in reversed(data_bits):
        ends, cells = buffered_loads(netlist, loads, bit)
        si_pins = pins = 0
        for end in ends:
            if not scan_pin(netlist, end, "SI", "scan_in"):
                data_errors.append(f"{bit} reaches {load_name(netlist, end)}")
            elif netlist.cell(end[0]).kind == "block":
                pins += 1
            else:
                si_pins += 1
        if si_pins + pins == 0:
            data_errors.append(f"{bit} reaches no SI pin")
        total_si += si_pins
        total_pins += pins
        total_others += len(ends) - si_pins - pins
        lines.append(f"{bit} SI pins {si_pins}, partition scan_in pins {pins}, "
                     f"other loads {len(ends) - si_pins - pins}, buffers {cells['buf']}, inverters {cells['inv']}")
    errors.extend(f"scan_in: {e}" for e in shown(data_errors))
    lines.append(f"scan_in loads {total_si + total_pins + total_others} on {len(data_bits)} ports: "
                 f"SI pins {total_si}, partition scan_in pins {total_pins}, other loads {total_others}")

    # Partitions' scan_out fan-out. Their func false path to scan_out holds
    # only while it reaches SI pins and the top's scan_out ports alone.
    out_errors = []
    out_pins = out_loads = 0
    for index, (_, inst_name, conns) in enumerate(module.insts):
        cell = netlist.cell(index)
        if cell is None or cell.kind != "block" or "scan_out" not in cell.pins:
            continue
        for bit in conns.get("scan_out", []):
            out_pins += 1
            ends, _ = buffered_loads(netlist, loads, bit)
            if not ends:
                out_errors.append(f"{inst_name}.scan_out on net {bit} reaches nothing")
            for end in ends:
                out_loads += 1
                if end[0] is None:
                    if end[1] != "scan_out":
                        out_errors.append(f"{inst_name}.scan_out on net {bit} reaches {load_name(netlist, end)}")
                elif not scan_pin(netlist, end, "SI", "scan_in"):
                    out_errors.append(f"{inst_name}.scan_out on net {bit} reaches {load_name(netlist, end)}")
    errors.extend(f"scan_out: {e}" for e in shown(out_errors))
    if out_pins:
        lines.append(f"partition scan_out pins {out_pins}, loads {out_loads}, "
                     f"other than SI, scan_in or scan_out {len(out_errors)}")
    lines.append("scan controls " + ("PASS" if not errors else "FAIL"))
    return lines, errors


def parse_expected(text):
    """SCAN_CHAINS text of flow.mk, e.g. 'clk {25 26} reg_clk {32}'."""
    expected = {}
    for clock, indices in re.findall(r"(\w+)\s*\{([^}]*)\}", text or ""):
        for index in indices.split():
            expected[int(index)] = clock
    return expected


# ----------------------------------------------------------------------------
# Bench

def write_bench(path, module, chains, clocks, seed, period_ns, extra_cycles):
    """The shift bench: every chain at once, pattern in, pattern out."""
    rng = random.Random(seed)
    by_clock = {}
    for index, chain in chains.items():
        by_clock.setdefault(chain["clock"], []).append(index)
    longest = max(c["length"] for c in chains.values())
    # Each chain gets its own pattern, longer than the longest chain, and sees
    # at least that many bits come out after its own delay
    cycles = 2 * longest + extra_cycles
    count = len(chains)
    ports = module.ports
    lines = [
        "// Scan shift bench, written by scripts/scan_chains.py: do not edit",
        f"// {module.name}: {count} chains, longest {longest} flops, {cycles} shift cycles",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
    ]
    for port in module.port_order:
        width = module.width(port)
        decl = f"[{width - 1}:0] " if port in module.ranges else ""
        kind = "logic" if ports[port] == "input" else "wire"
        lines.append(f"  {kind} {decl}{port};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append("  int mismatches [CHAINS];")
    lines.append("  int checked [CHAINS];")
    lines.append("  int domains_done;")
    conns = ",\n".join(f"    .{p}({p})" for p in module.port_order)
    lines.append(f"  {module.name} dut (\n{conns}\n  );")
    lines.append("")
    # Patterns, one per chain, stored LSB first: bit t goes in at cycle t
    for index in sorted(chains):
        value = rng.getrandbits(cycles) | 1
        lines.append(f"  localparam bit [{cycles - 1}:0] PATTERN_{index} = {cycles}'h{value:x};")
    lines.append("")
    # Static inputs: scan controls on, resets off, data unknown
    statics = []
    for port in module.port_order:
        if ports[port] != "input" or port in clocks or port == "scan_in":
            continue
        width = module.width(port)
        if port in ("scan_en", "test_mode"):
            value = f"{width}'b1" if width == 1 else "'1"
        elif re.search(r"rst_n$|reset_n$", port):
            value = "'1"
        elif re.search(r"rst$|reset$", port):
            value = "'0"
        else:
            value = "'x"
        statics.append(f"    {port} = {value};")
    lines.append("  initial begin")
    lines.extend(statics)
    lines.append("    scan_in = '0;")
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    lines.append("  end")
    lines.append("")
    half = period_ns / 2
    for offset, clock in enumerate(clocks):
        lines.append(f"  initial begin : clock_{clock}")
        lines.append(f"    #{half + offset * period_ns / 7:.3f};")
        lines.append(f"    forever #{half:.3f} {clock} = ~{clock};")
        lines.append("  end")
    lines.append("")
    for clock in clocks:
        indices = sorted(by_clock.get(clock, [])) + sorted(by_clock.get("~" + clock, []))
        lines.append(f"  // Chains shifted by {clock}: {', '.join(map(str, indices)) or 'none'}")
        lines.append(f"  initial begin : shift_{clock}")
        lines.append("    for (int t = 0; t <= CYCLES; t++) begin")
        lines.append(f"      // before rising edge t: check what came out, drive bit t")
        lines.append(f"      if (t > 0) @(negedge {clock}); else @(posedge {clock}) @(negedge {clock});")
        for index in indices:
            chain = chains[index]
            length, inv = chain["length"], int(chain["inverted"])
            lines.append(f"      if (t >= {length} && t < CYCLES) begin")
            lines.append(f"        checked[{index}]++;")
            lines.append(f"        if (scan_out[{index}] !== (PATTERN_{index}[t - {length}] ^ 1'b{inv})) begin")
            lines.append(f"          if (mismatches[{index}] < 3) $display(\"SCAN chain {index}: cycle %0d scan_out %b, "
                         f"expected %b\", t, scan_out[{index}], PATTERN_{index}[t - {length}] ^ 1'b{inv});")
            lines.append(f"          mismatches[{index}]++;")
            lines.append("        end")
            lines.append("      end")
            lines.append(f"      scan_in[{index}] = (t < CYCLES) ? PATTERN_{index}[t] : 1'b0;")
        lines.append("    end")
        lines.append("    domains_done++;")
        lines.append("  end")
        lines.append("")
    lines.append("  initial begin : finish")
    lines.append(f"    wait (domains_done == {len(clocks)});")
    lines.append("    begin")
    lines.append("      int failed;")
    lines.append("      failed = 0;")
    for index in sorted(chains):
        chain = chains[index]
        lines.append(f"      $display(\"SCAN chain {index} length {chain['length']} {chain['polarity']} clock "
                     f"{chain['clock']} checked %0d mismatches %0d\", checked[{index}], mismatches[{index}]);")
        lines.append(f"      if (mismatches[{index}] != 0 || checked[{index}] <= {longest}) failed++;")
    lines.append(f"      $display(\"SCAN cycles {cycles} period_ns {period_ns}\");")
    lines.append("      if (failed == 0) $display(\"SCAN PASS\");")
    lines.append("      else begin")
    lines.append("        $display(\"SCAN FAIL %0d chains\", failed);")
    lines.append("        $error(\"scan shift failed\");")
    lines.append("      end")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin : watchdog")
    lines.append(f"    #{(cycles + 10) * period_ns * 2:.0f};")
    lines.append("    $display(\"SCAN FAIL watchdog\");")
    lines.append("    $fatal(1, \"scan shift bench timed out\");")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


# ----------------------------------------------------------------------------
# Commands

def kit_files(flow_home):
    """The kit's cell models: the five libraries and the empty physical
    cells. dff.v is left out: it defines the same flops again."""
    folder = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    return sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v"))) + [os.path.join(folder, "empty.v")]


def load_library(args):
    kit = read_kit_models(kit_files(args.flow_home))
    models = read_sv_models(args.models)
    library = dict(kit)
    library.update(models)
    return kit, models, library


def trace_level(netlist_path, top_name, library, kit, block_paths, args, log):
    """Traces a level, its partitions first, and returns (trace, modules)."""
    blocks = {}
    modules_of = {}
    for block_name, path in block_paths.items():
        start = time.time()
        modules = read_modules(path)
        if block_name not in modules:
            raise SystemExit(f"{path} has no module {block_name}")
        sub = LevelTrace(modules[block_name], library, kit, {}, args.max_flops, args.first_stage)
        blocks[block_name] = sub
        modules_of[block_name] = modules
        log(f"partition {block_name} from {path}: {len(sub.chains)} chains, "
            f"{'ok' if not sub.errors else 'FAIL'} ({time.time() - start:.1f} s)")
    start = time.time()
    modules = read_modules(netlist_path)
    if top_name not in modules:
        raise SystemExit(f"{netlist_path} has no module {top_name}")
    block_lib = dict(library)
    for name, sub in blocks.items():
        pins = dict(sub.module.ports)
        cell = Cell(name, pins, "block")
        cell.order = list(sub.module.port_order)
        block_lib[name] = cell
    trace = LevelTrace(modules[top_name], block_lib, kit, blocks, args.max_flops, args.first_stage)
    log(f"level {top_name} from {netlist_path}: parsed and traced in {time.time() - start:.1f} s")
    return trace, modules, blocks, modules_of


def command_prepare(args):
    os.makedirs(args.out, exist_ok=True)
    report = []

    def log(text):
        report.append(text)
        print(text)

    kit, models, library = load_library(args)
    block_paths = dict(item.split("=", 1) for item in args.block)
    trace, modules, blocks, block_modules = trace_level(args.netlist, args.level, library, kit, block_paths, args, log)
    expected = parse_expected(args.chains)
    for index, clock in sorted(expected.items()):
        chain = trace.chains.get(index)
        if chain is None:
            trace.errors.append(f"chain {index} of SCAN_CHAINS has no scan port")
        elif chain["clock"] != clock and not chain["errors"]:
            trace.errors.append(f"chain {index}: clocked by {chain['clock']}, SCAN_CHAINS says {clock}")

    # Extra modules to leave out: empty stubs of the partitions in the top's netlist
    netlist_file = args.netlist
    stubs = [name for name in blocks if name in modules and not modules[name].insts]
    if stubs:
        with open(args.netlist, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        for name in stubs:
            text = re.sub(rf"^module\s+{name}\b.*?^endmodule\s*$", "", text, flags=re.M | re.S)
        netlist_file = os.path.join(args.out, "netlist.v")
        with open(netlist_file, "w", encoding="utf-8") as handle:
            handle.write(text)
        log(f"partition stubs left out of the top netlist: {', '.join(stubs)}")

    # Threshold twins of every cell used at any level
    used = set()
    for group in [modules] + list(block_modules.values()):
        for module in group.values():
            used.update(cell for cell, _, _ in module.insts)
    defined = set(library) | set(modules) | {n for g in block_modules.values() for n in g}
    wrappers, made = vt_wrappers(kit, defined, used)
    with open(os.path.join(args.out, "vt_cells.v"), "w", encoding="utf-8") as handle:
        handle.write(wrappers)
    missing = sorted(c for c in used if c not in defined and c not in made)
    if missing:
        trace.errors.append("cells with no model in the kit or tb/models: " + ", ".join(missing))

    # scan_en and scan_in of the level and of each partition
    control_lines, control_errors = check_scan_controls(trace)
    for name, sub in blocks.items():
        inside_lines, inside_errors = check_scan_controls(sub)
        control_lines.extend(f"partition {name} {line}" for line in inside_lines)
        control_errors.extend(f"in {name}: {error}" for error in inside_errors)

    # Report
    lines = [f"level {args.level}", f"netlist {args.netlist}"]
    for name, path in block_paths.items():
        lines.append(f"partition {name} {path}")
    lines.append(f"chains {len(trace.chains)}")
    for index, chain in sorted(trace.chains.items()):
        state = "ok" if not chain["errors"] else "FAIL"
        lines.append(f"chain {index:2d} length {chain['length']:5d} {chain['polarity']:13s} clock {chain['clock']:8s} "
                     f"buffers {chain['buffers']} inverters {chain['inverters']} last {chain['last']} {state}")
        for segment in chain["segments"]:
            lines.append(f"    through {segment['instance']} chain {segment['chain']} ({segment['length']} flops)")
    lines.append(f"scan flops on chains {sum(c['length'] for c in trace.chains.values())}")
    lines.append(f"wrappers for LVT/SLVT cells {len(made)}")
    lines.extend(control_lines)
    for error in trace.errors:
        lines.append(f"error {error}")
    for name, sub in blocks.items():
        for error in sub.errors:
            lines.append(f"error in {name}: {error}")
    errors = trace.errors + [e for sub in blocks.values() for e in sub.errors]
    lines.extend(f"control error {error}" for error in control_errors)
    lines.append("trace " + ("PASS" if not errors else "FAIL"))
    with open(os.path.join(args.out, "trace.txt"), "w", encoding="utf-8") as handle:
        handle.write("\n".join(report + lines) + "\n")
    print("\n".join(lines))

    record = {
        "level": args.level,
        "netlist": args.netlist,
        "blocks": block_paths,
        "errors": errors,
        "controls": control_lines,
        "control_errors": control_errors,
        "chains": {i: {k: v for k, v in c.items() if k not in ("own_flops",)} for i, c in trace.chains.items()},
    }
    with open(os.path.join(args.out, "trace.json"), "w", encoding="utf-8") as handle:
        json.dump(record, handle, indent=1)

    # The bench is written even when the scan controls fail, so that the
    # simulation still shows what the damage does to the shift
    if errors:
        return 1

    # The bench takes the traced lengths and polarities, changed on purpose
    # only by the self-test's --skew
    chains = {i: dict(c) for i, c in trace.chains.items()}
    for item in args.skew:
        index, what = item.split(":")
        chain = chains[int(index)]
        if what == "length":
            chain["length"] += 1
        else:
            chain["inverted"] = not chain["inverted"]
            chain["polarity"] = "inverting" if chain["inverted"] else "non-inverting"
        print(f"skew: bench expects chain {index} with its {what} changed")
    clocks = [c for c in args.clocks.split() if c in trace.module.ports]
    if not clocks:
        clocks = sorted({c["clock"].lstrip("~") for c in chains.values()})
    cycles = write_bench(os.path.join(args.out, "scan_shift_tb.sv"), trace.module, chains, clocks,
                         args.seed, args.period_ns, args.extra_cycles)
    files = [os.path.abspath(f) for f in kit_files(args.flow_home)]
    files.append(os.path.abspath(os.path.join(args.out, "vt_cells.v")))
    files.extend(os.path.abspath(m) for m in args.models)
    files.extend(os.path.abspath(p) for p in block_paths.values())
    files.append(os.path.abspath(netlist_file))
    files.append(os.path.abspath(os.path.join(args.out, "scan_shift_tb.sv")))
    with open(os.path.join(args.out, "files.f"), "w", encoding="utf-8") as handle:
        handle.write("\n".join(files) + "\n")
    print(f"bench: {cycles} shift cycles, clocks {' '.join(clocks)}")
    return 1 if control_errors else 0


def command_summary(args):
    with open(os.path.join(args.out, "trace.json"), encoding="utf-8") as handle:
        record = json.load(handle)
    log = ""
    if args.sim_log and os.path.exists(args.sim_log):
        with open(args.sim_log, encoding="utf-8", errors="replace") as handle:
            log = handle.read()
    results = {int(m.group(1)): m for m in re.finditer(
        r"SCAN chain (\d+) length \d+ \S+ clock \S+ checked (\d+) mismatches (\d+)", log)}
    cycles = re.search(r"SCAN cycles (\d+) period_ns (\S+)", log)
    controls = record.get("controls")
    control_errors = record.get("control_errors", ["scan controls not checked"] if not controls else [])
    passed = (not record["errors"] and not control_errors and args.prepare_rc == 0 and args.sim_rc == 0
              and "SCAN PASS" in log and len(results) == len(record["chains"]))
    lines = [f"scan shift {record['level']}", f"netlist {record['netlist']}"]
    for name, path in record["blocks"].items():
        lines.append(f"partition {name} {path} (its netlist simulated in place)")
    lines.append(f"chains {len(record['chains'])}")
    for index, chain in sorted(record["chains"].items(), key=lambda kv: int(kv[0])):
        sim = results.get(int(index))
        shown = f"checked {sim.group(2)} mismatches {sim.group(3)}" if sim else "not simulated"
        lines.append(f"chain {int(index):2d} length {chain['length']:5d} {chain['polarity']:13s} "
                     f"clock {chain['clock']:6s} {shown}")
    if record["errors"]:
        lines.extend(f"trace error {e}" for e in record["errors"])
    lines.extend(controls or [])
    lines.extend(f"control error {e}" for e in control_errors)
    if args.prepare_rc:
        lines.append(f"trace and bench step exit {args.prepare_rc}")
    if cycles:
        lines.append(f"shift cycles {cycles.group(1)} at {cycles.group(2)} ns")
    if args.seconds is not None:
        lines.append(f"simulation seconds {args.seconds}")
    lines.append(f"simulator exit {args.sim_rc}" if args.sim_log else "simulation not run, the trace failed")
    lines.append("result " + ("PASS" if passed else "FAIL"))
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
    with open(args.summary, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(text, end="")
    return 0 if passed else 1


def command_mutate(args):
    """Damaged copies of a netlist, for the self-test."""
    with open(args.netlist, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    with open(args.trace, encoding="utf-8") as handle:
        chain = json.load(handle)["chains"][str(args.chain)]["flops"]

    # Scan flop instances by name, as (offset, text)
    sites = {}
    for match in re.finditer(r"SDF[HL]x\d_ASAP7_75t_\w+\s+(\\\S+ |\S+)\s*\([^;]*\);", text):
        sites[match.group(1).strip().lstrip("\\")] = (match.start(), match.group())

    # The net that scan_in of the chain drives, after its input buffer if it has one
    port = f"scan_in[{args.chain}]"
    first_buffer = re.search(r"(?:BUF|HB)\w*\s+\S+\s*\(\s*\.A\(" + re.escape(port)
                             + r"\)\s*,\s*\.Y\(([^()]+)\)", text)
    scan_net = first_buffer.group(1) if first_buffer else port

    victim = chain[len(chain) // 2]
    inserts = []
    if args.kind == "swap":
        # Two flops of one chain take each other's SI, so the flops between
        # them close into a loop that no port reaches
        first, second = chain[len(chain) // 3], chain[2 * len(chain) // 3]
        a, b = sites[first], sites[second]
        edits = [(a, "SI", pin_net(b[1], "SI")), (b, "SI", pin_net(a[1], "SI"))]
        note = f"SI of {first} and {second} (chain {args.chain}) swapped"
    elif args.kind == "break":
        logic = re.search(r"\n\s*(?:NAND2|NOR2|AOI21|OAI21)\w*\s+\S+\s*\([^;]*\.Y\(([^()]+)\)", text)
        edits = [(sites[victim], "SI", logic.group(1))]
        note = f"SI of {victim} (chain {args.chain}) taken from logic net {logic.group(1)}"
    elif args.kind == "se":
        # The chain still traces, but the flop captures D in shift
        edits = [(sites[victim], "SE", "1'b0")]
        note = f"SE of {victim} (chain {args.chain}) tied to 0"
    elif args.kind == "se-inverted":
        declaration = re.search(r"^\s*input\s+scan_en\s*;\n", text, flags=re.M)
        if declaration is None:
            raise SystemExit(f"{args.netlist} declares no scan_en input on a line of its own")
        site_end = sites[victim][0] + len(sites[victim][1])
        inverter = "\n INVx1_ASAP7_75t_R scan_en_inverter (.A(scan_en),\n    .Y(scan_en_inverted));"
        inserts = [(declaration.end(), " wire scan_en_inverted;\n", 0), (site_end, inverter, 0)]
        edits = [(sites[victim], "SE", "scan_en_inverted")]
        note = f"SE of {victim} (chain {args.chain}) taken from scan_en through one added inverter"
    elif args.kind == "scan-in-d":
        # Shift ignores D, so only the structural check can see this
        edits = [(sites[victim], "D", scan_net)]
        note = f"D of {victim} (chain {args.chain}) taken from {scan_net}, which {port} drives"
    else:
        gate = re.search(r"\n\s*(?:NAND2|NOR2)\w*\s+(\\\S+ |\S+)\s*\([^;]*\);", text)
        if gate is None:
            raise SystemExit(f"{args.netlist} has no NAND2 or NOR2 gate")
        edits = [((gate.start(), gate.group()), "A", scan_net)]
        note = f"input A of {gate.group(1).strip()} taken from {scan_net}, which {port} drives"

    # From the end of the file, so that earlier offsets hold
    changes = list(inserts)
    for (site_start, body), pin, net in edits:
        match = re.search(rf"\.{pin}\(([^()]+)\)", body)
        changes.append((site_start + match.start(), f".{pin}({net})", match.end() - match.start()))
    for offset, new_text, length in sorted(changes, key=lambda change: -change[0]):
        text = text[:offset] + new_text + text[offset + length:]
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"mutant {args.out}: {note}")
    return 0


def pin_net(body, pin):
    return re.search(rf"\.{pin}\(([^()]+)\)", body).group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)

    prepare = sub.add_parser("prepare", help="trace the chains and write the bench")
    prepare.add_argument("--netlist", required=True)
    prepare.add_argument("--level", required=True, help="module name of the level")
    prepare.add_argument("--out", required=True)
    prepare.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a partition")
    prepare.add_argument("--chains", default="", help="SCAN_CHAINS of flow.mk, for the clock check")
    prepare.add_argument("--clocks", default="clk reg_clk", help="clock ports the bench runs")
    prepare.add_argument("--models", nargs="*", default=["tb/models/fakeram_256x128.sv",
                                                          "tb/models/ICGx1_ASAP7_75t_L.sv"])
    prepare.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    prepare.add_argument("--max-flops", type=int, default=MAX_FLOPS)
    prepare.add_argument("--first-stage", default=FIRST_STAGE)
    prepare.add_argument("--seed", type=int, default=1)
    prepare.add_argument("--period-ns", type=float, default=10.0)
    prepare.add_argument("--extra-cycles", type=int, default=64)
    prepare.add_argument("--skew", action="append", default=[],
                         help="INDEX:length or INDEX:polarity, a wrong expectation for the self-test")

    summary = sub.add_parser("summary", help="write the summary of a run")
    summary.add_argument("--out", required=True)
    summary.add_argument("--sim-log")
    summary.add_argument("--sim-rc", type=int, default=1)
    summary.add_argument("--prepare-rc", type=int, default=0)
    summary.add_argument("--seconds", type=int)
    summary.add_argument("--summary", required=True)

    mutate = sub.add_parser("mutate", help="a damaged netlist for the self-test")
    mutate.add_argument("--netlist", required=True)
    mutate.add_argument("--trace", required=True, help="trace.json of the good netlist")
    mutate.add_argument("--out", required=True)
    mutate.add_argument("--kind", required=True,
                        choices=["swap", "break", "se", "se-inverted", "scan-in-d", "scan-in-gate"])
    mutate.add_argument("--chain", type=int, default=0)

    args = parser.parse_args()
    if args.command == "prepare":
        return command_prepare(args)
    if args.command == "summary":
        return command_summary(args)
    return command_mutate(args)


if __name__ == "__main__":
    sys.exit(main())
