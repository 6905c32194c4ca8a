#!/usr/bin/env python3
# ============================================================================
# view_arcs.py : timing view arcs against flat timing
# ============================================================================

import argparse
import re
import sys
from bisect import bisect_left
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_0-9.\-+\[\]!*]+|[(){}:;,]|\\\n')
CONSTRAINTS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
TREES = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = {}, []

    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n"]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path}: ends early")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise Unreadable(f"{path}: '{expected}' expected, '{token}' found")
        return token

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def statement(parent):
        name = take()
        token = take()
        if token == ":":
            value = take()
            # A simple attribute may end at the line without a semicolon
            if position < len(tokens) and tokens[position] == ";":
                take(";")
            parent.attributes[name] = unquote(value)
        elif token == "(":
            args = []
            while tokens[position] != ")":
                token = take()
                if token != ",":
                    args.append(unquote(token))
            take(")")
            if tokens[position] == "{":
                take("{")
                group = Group(name, args)
                while tokens[position] != "}":
                    statement(group)
                take("}")
                parent.groups.append(group)
            else:
                if tokens[position] == ";":
                    take(";")
                parent.attributes.setdefault(name, args)
        else:
            raise Unreadable(f"{path}: unparsed statement at {name} {token}")

    root = Group("root", [])
    statement(root)
    if position != len(tokens) or len(root.groups) != 1 or root.groups[0].kind != "library":
        raise Unreadable(f"{path}: not one library group")
    return root.groups[0]


def numbers(args):
    return [float(value) for arg in args for value in arg.replace(",", " ").split()]


def scalar(group, path):
    values = numbers(group.attributes.get("values", []))
    if group.name() != "scalar" or len(values) != 1:
        raise Unreadable(f"{path}: {group.kind} is a table, which this check does not judge")
    return values[0]


def table(group, path):
    loads = numbers(group.attributes.get("index_1", []))
    values = numbers(group.attributes.get("values", []))
    if not loads or len(loads) != len(values) or "index_2" in group.attributes:
        raise Unreadable(f"{path}: {group.kind} is not a table of load alone")
    return loads, values


def interpolate(loads, values, load):
    """Linear in load between the two nearest points, beyond the ends too, as a timer reads it."""
    if len(loads) < 2:
        raise Unreadable("a table of one load point")
    index = min(max(bisect_left(loads, load), 1), len(loads) - 1)
    low, high = loads[index - 1], loads[index]
    share = (load - low) / (high - low)
    return values[index - 1] + share * (values[index] - values[index - 1])


def view_arcs(library, path):
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, one expected")
    cell = cells[0]
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.name()] = group
        elif group.kind == "bus":
            for member in group.find("pin"):
                pins[member.name()] = member
    arcs = {"ports": {}, "capacitance": {}, "checks": {}, "outputs": {}, "trees": {}}
    for name, pin in pins.items():
        arcs["ports"][name] = pin.attributes.get("direction")
        arcs["capacitance"][name] = float(pin.attributes.get("capacitance", "nan"))
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            tables = {group.kind: group for group in timing.groups}
            if kind in CONSTRAINTS:
                role, edge = CONSTRAINTS[kind]
                for input_edge in ("rise", "fall"):
                    group = tables.get(f"{input_edge}_constraint")
                    if group is not None:
                        arcs["checks"][(role, name, related, edge, input_edge)] = scalar(group, path)
            elif kind in EDGES:
                for output_edge in ("rise", "fall"):
                    group = tables.get(f"cell_{output_edge}")
                    if group is None:
                        raise Unreadable(f"{path}: pin {name} {kind} has no cell_{output_edge}")
                    arcs["outputs"][(name, related, EDGES[kind], output_edge)] = table(group, path)
            elif kind in TREES:
                for edge in ("rise", "fall"):
                    group = tables.get(f"cell_{edge}")
                    if group is None:
                        raise Unreadable(f"{path}: pin {name} {kind} has no cell_{edge}")
                    arcs["trees"][(name, edge, TREES[kind])] = scalar(group, path)
            else:
                raise Unreadable(f"{path}: pin {name} has a {kind} arc, which this check does not judge")
    return cell.name(), arcs


# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

def read_flat(path):
    flat = {"design": None, "clocks": {}, "ports": {}, "checks": {}, "outputs": {}, "trees": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "design" and len(words) == 2:
                flat["design"] = words[1]
            elif words[0] == "clock" and len(words) >= 2:
                flat["clocks"][words[1]] = words[2:]
            elif words[0] == "port" and len(words) == 3:
                flat["ports"][words[1]] = words[2]
            elif words[0] == "check" and len(words) == 8:
                role, pin, clock, edge, input_edge, value, endpoint = words[1:]
                flat["checks"][(role, pin, clock, edge, input_edge)] = (float(value), endpoint)
            elif words[0] == "output" and len(words) == 8:
                pin, clock, edge, output_edge, load, late, early = words[1:]
                key = (pin, clock, edge, output_edge)
                flat["outputs"].setdefault(key, []).append((float(load), float(late), float(early)))
            elif words[0] == "tree" and len(words) == 5:
                clock, edge, early, late = words[1:]
                flat["trees"][(clock, edge, "early")] = float(early)
                flat["trees"][(clock, edge, "late")] = float(late)
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Unreadable(f"{path}:{number}: unparsed line {line.strip()}")
    if flat["design"] is None or not flat["clocks"]:
        raise Unreadable(f"{path}: no design or no clock")
    return flat


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

class Tally:
    def __init__(self, title):
        self.title, self.count, self.over, self.worst, self.where = title, 0, 0, 0.0, "-"

    def add(self, difference, where, tolerance):
        self.count += 1
        self.over += abs(difference) > tolerance
        if abs(difference) > abs(self.worst) or self.where == "-":
            self.worst, self.where = difference, where


def compare(arcs, early_arcs, flat, tolerance, findings):
    # Clock port names in the view map to the flat session's clocks
    clock_of = {}
    for clock, sources in flat["clocks"].items():
        for source in sources:
            clock_of[source] = clock

    # The database's supply terminals reach the view as pins without arcs or
    # capacitance, and the Verilog netlist has no such ports.
    timed = {key[1] for key in arcs["checks"]} | {key[0] for key in arcs["outputs"]} \
        | {key[0] for key in arcs["trees"]}
    supplies = sorted(name for name in arcs["ports"]
                      if name not in flat["ports"] and name not in timed
                      and arcs["capacitance"].get(name) == 0.0)

    directions = {"input": "input", "output": "output", "inout": "bidirect"}
    for name in sorted((set(arcs["ports"]) | set(flat["ports"])) - set(supplies)):
        view, netlist = arcs["ports"].get(name), flat["ports"].get(name)
        if view is None or netlist is None:
            findings.append(f"port {name} is {'only in the netlist' if view is None else 'only in the view'}")
        elif directions.get(view) != netlist:
            findings.append(f"port {name} is {view} in the view and {netlist} in the netlist")

    tallies = {name: Tally(title) for name, title in (
        ("setup", "setup"), ("hold", "hold"), ("tree", "clock insertion delay"))}

    def judge(tally, view, netlist, where):
        difference = view - netlist
        tallies.setdefault(tally, Tally(tally)).add(difference, where, tolerance)
        if abs(difference) > tolerance:
            findings.append(f"{where}: view {view:.2f} ps, flat {netlist:.2f} ps, "
                            f"{difference:+.2f} ps against {tolerance} ps")

    view_checks = {}
    for (role, pin, related, edge, input_edge), value in arcs["checks"].items():
        clock = clock_of.get(related)
        if clock is None:
            findings.append(f"{role} of {pin} is related to {related}, which is no clock source")
            continue
        view_checks[(role, pin, clock, edge, input_edge)] = value
    for key in sorted(set(view_checks) | set(flat["checks"])):
        role, pin, clock, edge, input_edge = key
        where = f"{role} {pin} {input_edge} to {clock} {edge}"
        if key not in view_checks:
            findings.append(f"{where}: the netlist has the check ({flat['checks'][key][1]}), the view has no arc")
        elif key not in flat["checks"]:
            findings.append(f"{where}: the view has an arc, the netlist no such path")
        else:
            judge(role, view_checks[key], flat["checks"][key][0], where)

    # The early twin must equal the view in all but its clock-to-output
    # tables.
    for part in ("ports", "capacitance", "checks", "trees"):
        if arcs[part] != early_arcs[part]:
            differ = sorted(str(key) for key in set(arcs[part]) | set(early_arcs[part])
                            if arcs[part].get(key) != early_arcs[part].get(key))
            findings.append(f"the early twin differs from the view in its {part}: "
                            f"{len(differ)} entries, {differ[0]} first")
    if set(arcs["outputs"]) != set(early_arcs["outputs"]):
        findings.append("the early twin and the view have different clock-to-output arcs")
    early_outputs = {(pin, clock_of.get(related), edge, output_edge): value
                     for (pin, related, edge, output_edge), value in early_arcs["outputs"].items()}

    view_outputs = {}
    for (pin, related, edge, output_edge), value in arcs["outputs"].items():
        clock = clock_of.get(related)
        if clock is None:
            findings.append(f"output {pin} is related to {related}, which is no clock source")
            continue
        view_outputs[(pin, clock, edge, output_edge)] = value
    for key in sorted(set(view_outputs) | set(flat["outputs"])):
        pin, clock, edge, output_edge = key
        where = f"{pin} {output_edge} from {clock} {edge}"
        if key not in view_outputs:
            findings.append(f"{where}: the netlist has a clock-to-output path, the view has no arc")
            continue
        if key not in flat["outputs"]:
            findings.append(f"{where}: the view has an arc, the netlist no such path")
            continue
        # The late arcs are the view's and the early ones its early twin's.
        # A timer adds the pin's capacitance to the external load before it
        # reads the table.
        if key not in early_outputs:
            findings.append(f"{where}: the early twin has no arc")
            continue
        loads, values = view_outputs[key]
        early_loads, early_values = early_outputs[key]
        for load, late, early in flat["outputs"][key]:
            view = interpolate(loads, values, load + arcs["capacitance"][pin])
            judge(f"output late, {load:g} fF", view, late, f"{where} at {load:g} fF, late")
            view = interpolate(early_loads, early_values, load + early_arcs["capacitance"][pin])
            judge(f"output early, {load:g} fF", view, early, f"{where} at {load:g} fF, early")

    for (pin, edge, side), value in sorted(arcs["trees"].items()):
        clock = clock_of.get(pin)
        where = f"{side} insertion delay of {pin} {edge}"
        if clock is None or (clock, edge, side) not in flat["trees"]:
            findings.append(f"{where}: the netlist has no such clock latency")
            continue
        judge("tree", value, flat["trees"][(clock, edge, side)], where)
    view_trees = {(clock_of.get(pin), edge, side) for pin, edge, side in arcs["trees"]}
    for clock, edge, side in sorted(set(flat["trees"]) - view_trees):
        findings.append(f"{side} insertion delay of {clock} {edge}: the view has no tree arc")
    return tallies, supplies


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="the view, with the late clock-to-output")
    parser.add_argument("--early-liberty", required=True, help="its early twin")
    parser.add_argument("--flat", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    findings = []
    try:
        for path in (args.liberty, args.early_liberty, args.flat):
            if not Path(path).is_file():
                raise Unreadable(f"no file {path}")
        cell, arcs = view_arcs(read_liberty(args.liberty), args.liberty)
        early_cell, early_arcs = view_arcs(read_liberty(args.early_liberty), args.early_liberty)
        flat = read_flat(args.flat)
        if cell != flat["design"] or early_cell != cell:
            raise Unreadable(f"the view is of {cell}, its early twin of {early_cell}, "
                             f"the netlist of {flat['design']}")
        tallies, supplies = compare(arcs, early_arcs, flat, args.tolerance, findings)
    except Unreadable as error:
        print(f"view_arcs: FAIL: {error}")
        return 1

    verdict = "FAIL" if findings else "PASS"
    summary = f"view_arcs: {verdict}: {args.liberty}, {len(findings)} arcs off by more than " \
              f"{args.tolerance} ps or unmatched"
    lines = [f"Timing view {args.liberty} and its early twin {args.early_liberty}",
             f"against flat timing {args.flat}", "",
             f"  {'arc':<24} {'compared':>8} {'over':>5} {'worst view - flat (ps)':>23}  where"]
    for tally in tallies.values():
        lines.append(f"  {tally.title:<24} {tally.count:>8} {tally.over:>5} {tally.worst:>23.3f}  {tally.where}")
    lines.append("")
    if supplies:
        lines.append(f"  Supply pins without arcs, not judged: {' '.join(supplies)}")
    lines += [f"  {finding}" for finding in findings]
    lines += [summary, ""]
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines))
    print("\n".join(lines[3:3 + len(tallies) + 1]))
    for finding in findings[:10]:
        print(f"view_arcs: {finding}")
    if len(findings) > 10:
        print(f"view_arcs: ... {len(findings) - 10} more in {args.report}")
    print(summary)
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
