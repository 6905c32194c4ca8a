#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : scan shift simulation of the final netlists
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIB_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VT_FLAVOURS = ("LVT", "RVT", "SLVT")

LEVELS = {
    "part": {
        "module": "swl_part",
        "chains": 4,
        "netlists": ["build/part/eco/results/6_final.v"],
        "models": ["tb/models/fakeram_256x64.sv"],
    },
    "top": {
        "module": "swl_top",
        "chains": 8,
        "netlists": ["build/top/eco/results/6_final.v", "build/part/views/swl_part.v"],
        "models": ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv"],
    },
}

SCAN_FLOP = re.compile(r"^SDFH")
OTHER_FLOP = re.compile(r"^(DFF|SDFL)")
LOCKUP = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append(match.group())
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
    return tokens


def constant_bits(literal):
    width, value = literal.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base != "b" or any(digit not in "01" for digit in digits):
        number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
        digits = format(number, "b")
    digits = digits.zfill(int(width))[-int(width):]
    return [f"1'b{digit}" for digit in digits]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions[port] == direction
                for bit in self.bits(port)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        modules = {}
        while self.peek() is not None:
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.take())
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            self.statement(module)
        self.take("endmodule")
        return module

    def statement(self, module):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            self.take()
            width = self.range() if self.peek() == "[" else None
            while True:
                name = self.take()
                if keyword in ("input", "output", "inout"):
                    module.directions[name] = keyword
                if width is not None:
                    module.ranges[name] = width
                if self.take() == ";":
                    break
        elif keyword == "assign":
            self.take()
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            self.take(";")
            if len(target) != len(source):
                raise NetlistError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
            module.assigns.extend(zip(target, source))
        else:
            instance = Instance(self.take(), None)
            if self.peek() == "#":
                raise NetlistError(f"{self.path}: parameters on {instance.master} are not expected")
            instance.name = self.take()
            self.take("(")
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
                self.take(")")
                if self.peek() == ",":
                    self.take()
            self.take(")")
            self.take(";")
            module.instances.append(instance)

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(self.take())
        name = self.take()
        if self.peek() == "[" and not name.startswith("\\"):
            self.take()
            first = self.number()
            if self.peek() == ":":
                self.take()
                last = self.number()
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)


def read_netlist(path):
    text = Path(path).read_text()
    return Parser(tokenize(text, path), path).modules()


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def liberty_files():
    files = []
    for group in LIB_GROUPS:
        for flavour in VT_FLAVOURS:
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                raise NetlistError(f"no {group} {flavour} Liberty file in {LIB_DIR}")
            files.append(found[0])
    return files


def write_cell_models(path):
    commands = " ".join(f"read_liberty -ignore_miss_func {file};" for file in liberty_files())
    subprocess.run(["yosys", "-q", "-p", f"{commands} write_verilog -noattr {path}"], check=True)


PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_]\w*)")


def model_pins(paths):
    """Pin directions and widths of leaf modules, keyed by module and pin."""
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            module = body.group(1)
            for match in PORT_DECLARATION.finditer(body.group(2)):
                direction, _, msb, lsb, name = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else None
                pins[(module, name)] = (direction, width)
    return pins


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, modules, leaf_pins):
        self.modules = modules
        self.leaf_pins = leaf_pins
        self.drivers = {}
        self.traced = {}

    def pin_bits(self, instance, pin):
        """Pin bit names of an instance connection, first bit first."""
        connected = instance.pins[pin]
        if instance.master in self.modules:
            bits = self.modules[instance.master].bits(pin)
        else:
            width = self.leaf_pins[(instance.master, pin)][1]
            if width is None:
                bits = [pin]
            else:
                bits = [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
        if len(bits) != len(connected):
            raise NetlistError(f"{instance.name}: {len(connected)} nets on {len(bits)}-bit pin {pin}")
        return list(zip(bits, connected))

    def direction(self, instance, pin):
        if instance.master in self.modules:
            return self.modules[instance.master].directions[pin]
        if (instance.master, pin) not in self.leaf_pins:
            raise NetlistError(f"no model of {instance.master} (pin {pin} of {instance.name})")
        return self.leaf_pins[(instance.master, pin)][0]

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}

        def add(net, driver):
            if net.startswith("1'b"):
                return
            if net in drivers:
                raise NetlistError(f"{module.name}: net {net} has two drivers")
            drivers[net] = driver

        for bit in module.port_bits("input"):
            add(bit, ("port", bit))
        for target, source in module.assigns:
            add(target, ("assign", source))
        for instance in module.instances:
            for pin in instance.pins:
                if self.direction(instance, pin) != "output":
                    continue
                for pin_bit, net in self.pin_bits(instance, pin):
                    add(net, ("cell", instance, pin_bit))
        self.drivers[module.name] = drivers
        return drivers

    def connection(self, instance, pin_bit):
        pin = pin_bit.split("[")[0]
        for bit, net in self.pin_bits(instance, pin):
            if bit == pin_bit:
                return net
        raise NetlistError(f"{instance.name} has no pin {pin_bit}")

    def trace_port(self, module, port_bit):
        """Chain elements behind an output port, in shift order, and the input
        port that starts them."""
        key = (module.name, port_bit)
        if key not in self.traced:
            self.traced[key] = self.trace(module, port_bit)
        return self.traced[key]

    def trace(self, module, net):
        drivers = self.driver_map(module)
        elements = []
        inverted = 0
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"{module.name}: the chain loops at {net}")
            seen.add(net)
            if net.startswith("1'b"):
                raise NetlistError(f"{module.name}: the chain is tied to {net}")
            driver = drivers.get(net)
            if driver is None:
                raise NetlistError(f"{module.name}: net {net} on the chain has no driver")
            if driver[0] == "port":
                elements.reverse()
                return elements, inverted, driver[1]
            if driver[0] == "assign":
                net = driver[1]
                continue

            _, instance, pin_bit = driver
            master = instance.master
            if master in self.modules:
                inner, inner_inverted, start = self.trace_port(self.modules[master], pin_bit)
                for kind, name, cell, clock in reversed(inner):
                    clock = self.lift_clock(module, instance, clock)
                    elements.append((kind, f"{instance.name}/{name}", cell, clock))
                inverted ^= inner_inverted
                net = self.connection(instance, start)
            elif SCAN_FLOP.match(master) and pin_bit == "QN":
                elements.append(("flop", instance.name, master, self.clock_of(module, instance)))
                inverted ^= 1
                net = self.connection(instance, "SI")
            elif LOCKUP.match(master) and pin_bit == "Q":
                elements.append(("latch", instance.name, master, self.clock_of(module, instance)))
                net = self.connection(instance, "D")
            elif BUFFER.match(master):
                net = self.connection(instance, "A")
            elif INVERTER.match(master):
                inverted ^= 1
                net = self.connection(instance, "A")
            else:
                raise NetlistError(f"{module.name}: the chain runs into {master} "
                                   f"{instance.name}/{pin_bit}")

    def clock_source(self, module, net):
        """Clock port or cell behind a clock pin, through the tree's buffers,
        inverters and clock gates, with its polarity."""
        drivers = self.driver_map(module)
        inverted = 0
        for _ in range(1000):
            driver = drivers.get(net)
            if driver is None:
                return ("undriven", net, inverted)
            if driver[0] == "port":
                return ("port", driver[1], inverted)
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin_bit = driver
            master = instance.master
            if BUFFER.match(master):
                net = self.connection(instance, "A")
            elif INVERTER.match(master):
                inverted ^= 1
                net = self.connection(instance, "A")
            elif CLOCK_GATE.match(master) and pin_bit == "GCLK":
                net = self.connection(instance, "CLK")
            else:
                return ("cell", f"{instance.name}/{pin_bit}", inverted)
        raise NetlistError(f"{module.name}: clock tree at {net} is too deep")

    def clock_of(self, module, instance):
        return self.clock_source(module, self.connection(instance, "CLK"))

    def lift_clock(self, module, instance, clock):
        """A clock seen inside an instance, as the enclosing module sees it."""
        kind, name, inverted = clock
        if kind != "port":
            return (kind, f"{instance.name}/{name}", inverted)
        outer = self.clock_source(module, self.connection(instance, name))
        return (outer[0], outer[1], inverted ^ outer[2])

    def sequential_cells(self, module, prefix=""):
        found = []
        for instance in module.instances:
            if instance.master in self.modules:
                found.extend(self.sequential_cells(self.modules[instance.master],
                                                   f"{prefix}{instance.name}/"))
            elif SCAN_FLOP.match(instance.master) or OTHER_FLOP.match(instance.master):
                found.append((f"{prefix}{instance.name}", instance.master))
        return found


CLOCK_GATE_MODEL = """module {master} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable_latch;
  always @*
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def extra_models(modules, leaf_pins, path):
    """Clock gates, which Liberty describes by a state table that read_liberty
    skips, and empty taps, fillers and decaps, which have no pins in the
    netlist."""
    modelled = {module for module, _ in leaf_pins} | set(modules)
    masters = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.master not in modelled:
                masters.setdefault(instance.master, []).append(instance)
    text = ""
    for master, instances in sorted(masters.items()):
        if CLOCK_GATE.match(master):
            text += CLOCK_GATE_MODEL.format(master=master)
            for pin in ("CLK", "ENA", "SE"):
                leaf_pins[(master, pin)] = ("input", None)
            leaf_pins[(master, "GCLK")] = ("output", None)
            continue
        connected = [instance.name for instance in instances if instance.pins]
        if connected:
            raise NetlistError(f"no model of {master} ({connected[0]})")
        text += f"module {master} ();\nendmodule\n"
    Path(path).write_text(text)


def clock_name(clock):
    _, name, inverted = clock
    return f"{'inverted ' if inverted else ''}{name}"


def trace_chains(design, top, chain_count):
    chains = []
    problems = []
    for index in range(chain_count):
        try:
            elements, inverted, start = design.trace_port(top, f"scan_out[{index}]")
        except NetlistError as error:
            problems.append(f"chain {index}: {error}")
            continue
        if start != f"scan_in[{index}]":
            problems.append(f"chain {index}: scan_out[{index}] is fed from {start}")
            continue
        flops = [name for kind, name, _, _ in elements if kind == "flop"]
        latches = [name for kind, name, _, _ in elements if kind == "latch"]
        clocks = []
        previous = None
        latched = False
        for kind, name, _, clock in elements:
            if kind == "latch":
                latched = True
                continue
            if previous is not None and clock != previous and not latched:
                problems.append(f"chain {index}: {name} on {clock_name(clock)} follows a flop on "
                                f"{clock_name(previous)} without a lockup latch")
            if clock not in clocks:
                clocks.append(clock)
            previous = clock
            latched = False
        if not flops:
            problems.append(f"chain {index}: no flop between scan_in[{index}] and scan_out[{index}]")
            continue
        segments = []
        for name in flops:
            owner = name.split("/")[0] if "/" in name else top.name
            if segments and segments[-1][0] == owner:
                segments[-1][1] += 1
            else:
                segments.append([owner, 1])
        chains.append({"index": index, "flops": flops, "latches": latches, "inverted": inverted,
                       "clocks": [clock_name(clock) for clock in clocks],
                       "segments": ", ".join(f"{owner} {count}" for owner, count in segments)})

    on_chain = {}
    for chain in chains:
        for name in chain["flops"]:
            if name in on_chain:
                problems.append(f"{name} is on chains {on_chain[name]} and {chain['index']}")
            on_chain[name] = chain["index"]
    flops = design.sequential_cells(top)
    off_chain = [f"{name} ({master})" for name, master in flops if name not in on_chain]
    if off_chain:
        problems.append(f"{len(off_chain)} of {len(flops)} flops are on no chain, "
                        f"first {', '.join(off_chain[:5])}")
    return chains, problems, len(flops)


# ----------------------------------------------------------------------------
# Broken netlists
# ----------------------------------------------------------------------------
def pin_pattern(instance_name, pin):
    escaped = re.escape(instance_name)
    return re.compile(rf"(^\s*\S+\s+{escaped}\s*\((?:[^;]*?))(\.{pin}\()([^)]*)(\))",
                      re.MULTILINE | re.DOTALL)


def break_netlist(source, target, chains, top_name, kind):
    """Copy the level's own netlist with one chain broken: in the middle of
    chain 0, SI crossed over to chain 1 or SE tied low, or the first lockup
    latch bypassed."""
    text = Path(source).read_text()
    if kind == "lockup":
        latches = [name for chain in chains for name in chain["latches"] if "/" not in name]
        if not latches:
            raise NetlistError(f"{top_name} has no lockup latch of its own to bypass")
        latch = latches[0]
        data = pin_pattern(latch, "D").search(text).group(3).strip()
        output = pin_pattern(latch, "Q").search(text).group(3).strip()
        text = pin_pattern(latch, "Q").sub(
            lambda match: f"{match.group(1)}{match.group(2)}{output}_open)", text, count=1)
        text, count = re.subn(rf"(?<![\w$\\]){re.escape(output)}(?![\w$\[])", data, text)
        if count < 2:
            raise NetlistError(f"the output of {latch} drives nothing")
        Path(target).write_text(text)
        return f"{latch} bypassed, {output} replaced by {data}"

    own = [name for name in chains[0]["flops"] if "/" not in name]
    if len(own) < 3:
        raise NetlistError(f"chain 0 has too few flops of {top_name} to break")
    victim = own[len(own) // 2]
    if kind == "si":
        other = [name for name in chains[1]["flops"] if "/" not in name]
        new_net = pin_pattern(other[len(other) // 2], "QN").search(text).group(3)
        pin = "SI"
    else:
        new_net = "1'b0"
        pin = "SE"
    text, count = pin_pattern(victim, pin).subn(
        lambda match: f"{match.group(1)}{match.group(2)}{new_net}{match.group(4)}", text, count=1)
    if count != 1:
        raise NetlistError(f"cannot find pin {pin} of {victim} in {source}")
    Path(target).write_text(text)
    return f"{victim}/{pin} reconnected to {new_net}"


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def write_netlist(odb, netlist):
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    with open(netlist.with_suffix(".log"), "w") as log:
        subprocess.run(["openroad", "-threads", "1", "-exit", "-no_splash", str(script)],
                       check=True, stdout=log, stderr=subprocess.STDOUT, timeout=600)
    if not netlist.is_file():
        raise NetlistError(f"openroad wrote no netlist from {odb}")


def write_header(path, chains, pattern_bits):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverted = ", ".join(f"1'b{chain['inverted']}" for chain in chains)
    longest = max(len(chain["flops"]) for chain in chains)
    Path(path).write_text(
        f"localparam int CHAINS       = {len(chains)};\n"
        f"localparam int PATTERN_BITS = {pattern_bits};\n"
        f"localparam int LONGEST      = {longest};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{inverted}}};\n")


def simulate(out_dir, level, sources, threads, timeout, plusargs):
    build_dir = out_dir / "verilator"
    if build_dir.exists():
        shutil.rmtree(build_dir)
    command = [
        "verilator", "--binary", "--timing", "-j", str(threads), "--threads", "1",
        "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
        "-Wno-PINMISSING", "-Wno-TIMESCALEMOD", "-Wno-LATCH", "-Wno-COMBDLY",
        "-CFLAGS", "-O1", "--x-initial", "unique", "--x-assign", "unique",
        "--Mdir", str(build_dir), "-o", "scan_shift_sim", f"-I{out_dir}",
    ]
    if level == "top":
        command.append("+define+TOP_LEVEL")
    command += [str(source) for source in sources]
    with open(out_dir / "verilator.log", "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    result = subprocess.run([str(build_dir / "scan_shift_sim"), "+verilator+rand+reset+2"] + plusargs,
                            capture_output=True, text=True, timeout=timeout)
    (out_dir / "simulation.log").write_text(result.stdout + result.stderr)
    return result


def core_cycles(text):
    cycles = int(text)
    if cycles < 1:
        raise argparse.ArgumentTypeError(f"{cycles} is not a whole number of core cycles above zero")
    return cycles


def load(netlists, module_name, chain_count, library_pins, extra):
    leaf_pins = dict(library_pins)
    modules = {}
    for netlist in netlists:
        modules.update(read_netlist(netlist))
    if module_name not in modules:
        raise NetlistError(f"{netlists[0]} holds no module {module_name}")
    extra_models(modules, leaf_pins, extra)
    design = Design(modules, leaf_pins)
    return trace_chains(design, modules[module_name], chain_count)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", action="append",
                        help="netlist of the level, then the partition's for the top (repeatable)")
    parser.add_argument("--odb", type=Path,
                        help="database of the level, written out in place of its own netlist")
    parser.add_argument("--break", dest="break_kind", choices=("si", "se", "lockup"),
                        help="break a chain in a copy of the level's netlist; the run must then fail")
    parser.add_argument("--scan-en-lead", type=core_cycles,
                        help="core cycles from the fall of scan_en to the first capture pulse")
    parser.add_argument("--scan-en-lag", type=core_cycles,
                        help="core cycles from the last capture pulse to the rise of scan_en")
    parser.add_argument("--pattern-bits", type=int, default=256)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    level = LEVELS[arguments.level]
    out_dir = arguments.out or ROOT / "build" / "scan_shift" / arguments.level
    out_dir.mkdir(parents=True, exist_ok=True)

    # With a database, the netlists given are those of the levels below
    defaults = [ROOT / path for path in level["netlists"]]
    if arguments.odb:
        if not arguments.odb.is_file():
            print(f"SCAN SHIFT FAIL: database {arguments.odb} is missing")
            return 1
        own = out_dir / f"{arguments.odb.stem}.v"
        write_netlist(arguments.odb.resolve(), own)
        netlists = [own] + [Path(path) for path in (arguments.netlist or defaults[1:])]
    else:
        netlists = [Path(path) for path in (arguments.netlist or defaults)]
    for netlist in netlists:
        if not netlist.is_file():
            print(f"SCAN SHIFT FAIL: netlist {netlist} is missing")
            return 1

    # Cell models and chains
    cell_models = out_dir / "asap7_cells.v"
    extra = out_dir / "extra_cells.v"
    write_cell_models(cell_models)
    models = [ROOT / path for path in level["models"]]
    leaf_pins = model_pins([cell_models] + models)
    chains, problems, flop_count = load(netlists, level["module"], level["chains"], leaf_pins, extra)

    # Deliberate break of chain 0
    if arguments.break_kind:
        if problems:
            print("SCAN SHIFT FAIL: the netlist to break has faults of its own")
            for problem in problems:
                print(f"  {problem}")
            return 1
        broken = out_dir / f"broken_{arguments.break_kind}.v"
        change = break_netlist(netlists[0], broken, chains, level["module"], arguments.break_kind)
        print(f"broken netlist {broken}: {change}")
        netlists[0] = broken
        chains, problems, flop_count = load(netlists, level["module"], level["chains"], leaf_pins, extra)

    for chain in chains:
        print(f"chain {chain['index']}: {len(chain['flops'])} flops, "
              f"{len(chain['latches'])} lockup latches, "
              f"{'inverting' if chain['inverted'] else 'non-inverting'}, "
              f"clocks {', '.join(chain['clocks'])} ({chain['segments']})")
    if problems:
        print("SCAN SHIFT FAIL: chains do not trace")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print(f"{flop_count} flops, all on {len(chains)} chains")

    with open(out_dir / "chains.rpt", "w") as report:
        for chain in chains:
            report.write(f"chain {chain['index']} length {len(chain['flops'])} "
                         f"inverted {chain['inverted']} latches {' '.join(chain['latches']) or '-'}\n")
            for name in chain["flops"]:
                report.write(f"  {name}\n")

    # Load, capture and unload
    write_header(out_dir / "scan_chains.svh", chains, arguments.pattern_bits)
    sources = [cell_models, extra] + models + netlists + [ROOT / "tb/scan_shift_tb.sv"]
    try:
        plusargs = []
        if arguments.scan_en_lead:
            plusargs.append(f"+scan_en_lead={arguments.scan_en_lead}")
        if arguments.scan_en_lag:
            plusargs.append(f"+scan_en_lag={arguments.scan_en_lag}")
        result = simulate(out_dir, arguments.level, sources, arguments.threads, arguments.timeout, plusargs)
    except subprocess.CalledProcessError:
        print(f"SCAN SHIFT FAIL: Verilator build failed, see {out_dir / 'verilator.log'}")
        return 1
    except subprocess.TimeoutExpired:
        print(f"SCAN SHIFT FAIL: build or simulation ran past {arguments.timeout} s")
        return 1
    print(result.stdout, end="")
    if result.returncode != 0 or not re.search(r"^SCAN SHIFT PASS", result.stdout, re.MULTILINE):
        print(f"SCAN SHIFT FAIL: simulation exit {result.returncode}, see {out_dir / 'simulation.log'}")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, subprocess.CalledProcessError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)
