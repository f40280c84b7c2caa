#!/usr/bin/env python3
"""Power tables of one routed level, from the sign-off command's power check and the final netlist.

We take the figures and the power of every leaf cell from the check's own output, sum the cells by unit and
put the macros apart, with the fixed estimates that the check adds on top of their Liberty power. The netlist
is traced to find which flops sit behind a clock gate, which buffers carry the clock, and where the signals
that the hold cells delay come from. The tables are printed as reStructuredText.
"""

import argparse
import gzip
import json
import math
import re
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

FIGURES = [
    ("total", "power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SUM_TOLERANCE = 0.005
GATE_MIN_FLOPS = 16
TOP_UNITS = 10

# Cells added by the flow, named by the step that made them
FLOW_KINDS = [
    ("fill and decap", r"FILLER_"),
    ("taps and end caps", r"TAP_TAPCELL_ROW|PHY_EDGE_ROW"),
    ("clock tree buffers", r"clkbuf"),
    ("SRAM clock buffers", r"sram_clock_buffer"),
    ("clock delay buffers", r".*_clock_delay"),
    ("hold buffers", r"hold\d"),
    ("port buffers", r"(input|output)\d"),
    ("timing repair buffers", r"(rebuffer|split)\d"),
    ("slew and wire repair buffers", r"(load_slew|max_length|wire)\d"),
    ("remapped logic", r"remap\d"),
    ("scan enable tree", r"scan_enable_buffer"),
    ("spare cells", r"spare_"),
    ("tie copies", r"_\d+__\d+$"),
]

ACCESS_PORT_GROUPS = [
    ("lane write data", r"lane\d+_req_wdata"),
    ("lane address", r"lane\d+_req_addr"),
    ("lane byte enables", r"lane\d+_req_be"),
    ("other lane inputs", r"lane\d+_"),
    ("vector command", r"vcmd_"),
    ("returns", r"v?ret\d+_"),
    ("crossbar grants", r"src\d+_ready"),
    ("control", r"ctl_"),
    ("scan", r"scan_in|scan_en$"),
    ("reset", r"rst_n$"),
]


def fail(message):
    sys.exit(f"power_record: {message}")


def readable(path):
    path = Path(path)
    if not path.is_file():
        fail(f"cannot read {path}")
    return path


def is_flop(cell):
    return "DFF" in cell or "SDF" in cell


def is_gate(cell):
    return cell.startswith("ICG")


def is_repeater(cell):
    return cell.startswith(("BUF", "INV", "HB"))


def is_delay_cell(cell):
    return re.match(r"HB[1-4]xp67", cell) is not None


# Sign-off output

def read_report(folder):
    path = readable(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {})
    missing = [key for _, key in FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    return report.get("top"), figures, notes


def read_instances(path):
    lines = readable(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != INSTANCE_COLUMNS:
        fail(f"{path}: the first line is not the header {' '.join(INSTANCE_COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(INSTANCE_COLUMNS):
            fail(f"{path} line {number}: {len(fields)} fields, not {len(INSTANCE_COLUMNS)}: {line[:80]!r}")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path} line {number}: a power is not a number: {line[:80]!r}")
        if not all(math.isfinite(value) for value in watts):
            fail(f"{path} line {number}: a power is not finite: {line[:80]!r}")
        if fields[0] in rows:
            fail(f"{path} line {number}: {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], *watts)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(path):
    # The file ends with the Tcl that applies the table, and no entry may follow it.
    entry = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    applying = False
    for number, line in enumerate(readable(path).read_text().splitlines(), 1):
        if line.startswith("set "):
            found = entry.match(line)
            if applying or not found:
                fail(f"{path} line {number}: cannot parse {line[:80]!r}")
            try:
                toggles, duty = float(found[2]), float(found[3])
            except ValueError:
                fail(f"{path} line {number}: cannot parse {line[:80]!r}")
            activity[re.sub(r"\\(.)", r"\1", found[1])] = (toggles, duty)
        elif line.strip():
            applying = True
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def liberty_files(power_folder):
    """The Liberty files that the power check read, and the folder where it wrote its copies of the macros'."""
    path = readable(power_folder / "power.tcl")
    text = path.read_text()
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    here = re.search(r'^set ::so::here "([^"]+)"$', text, re.M)
    if not libs or not here:
        fail(f"{path} does not give the Liberty files and its folder")
    return [readable(name) for name in re.findall(r'"([^"]+)"', libs[1])], Path(here[1])


def read_liberty(paths):
    """Pin directions and clock pins of every cell, and the cells of each file."""
    directions = defaultdict(dict)
    clocks = defaultdict(set)
    cells_of = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        cells_of[path] = set()
        with opener(path, "rt") as stream:
            for line in stream:
                if found := re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line):
                    cell, pin = found[1], None
                    cells_of[path].add(cell)
                elif found := re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s\[]+)', line):
                    pin = found[2]
                elif re.match(r"\s*pg_pin\s*\(", line):
                    pin = None
                elif cell and pin and (found := re.match(r'\s*direction\s*:\s*"?(\w+)', line)):
                    directions[cell][pin] = found[1]
                elif cell and pin and re.match(r'\s*clock\s*:\s*"?true', line):
                    clocks[cell].add(pin)
    return directions, clocks, cells_of


# Netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        text = readable(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = [match.group(match.lastindex) for match in TOKEN.finditer(text)]
        self.position = 0
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.parse()

    def next(self):
        if self.position >= len(self.tokens):
            fail(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            fail(f"{self.path}: expected {wanted!r} and found {token!r} near token {self.position}")

    def range(self):
        if self.peek() != "[":
            return None
        self.next()
        high = int(self.next())
        self.expect(":")
        low = int(self.next())
        self.expect("]")
        return high, low

    def names(self):
        names = [self.next()]
        while self.peek() == ",":
            self.next()
            names.append(self.next())
        self.expect(";")
        return names

    def bits(self, name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def parse(self):
        modules = 0
        while self.peek() is not None:
            self.expect("module")
            modules += 1
            if modules > 1:
                fail(f"{self.path} holds more than one module, and a flat netlist was expected")
            self.module = self.next()
            self.expect("(")
            while self.next() != ")":
                pass
            self.expect(";")
            while (token := self.next()) != "endmodule":
                if token in ("input", "output", "inout"):
                    span = self.range()
                    for name in self.names():
                        self.widths[name] = span
                        for bit in self.bits(name, span):
                            self.ports[bit] = token
                elif token == "wire":
                    span = self.range()
                    for name in self.names():
                        self.widths[name] = span
                elif token in ("assign", "always", "initial", "reg"):
                    fail(f"{self.path}: {token} statements are not expected in a routed netlist")
                else:
                    self.instance(token)

    def instance(self, cell):
        name = self.next()
        if name == "#":
            fail(f"{self.path}: parameters on {cell} are not expected")
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            nets = self.expression() if self.peek() != ")" else []
            self.expect(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        if name in self.instances:
            fail(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (cell, pins)

    def expression(self):
        token = self.next()
        if token == "{":
            nets = self.expression()
            while self.peek() == ",":
                self.next()
                nets += self.expression()
            self.expect("}")
            return nets
        if token[0].isdigit():
            width = int(token.split("'")[0]) if "'" in token else 1
            return [None] * width
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                return self.bits(token, (high, low))
            self.expect("]")
            return [f"{token}[{high}]"]
        return self.bits(token, self.widths.get(token))


class Circuit:
    """The netlist with the direction of every pin, and the driver of every net."""

    def __init__(self, netlist, directions):
        self.cells = {}
        self.inputs = defaultdict(dict)
        self.driver = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
        for name, (cell, pins) in netlist.instances.items():
            self.cells[name] = cell
            if pins and cell not in directions:
                fail(f"no Liberty file of the power check defines {cell} ({name})")
            for pin, net in pins.items():
                direction = directions[cell].get(pin.split("[")[0])
                if direction is None:
                    fail(f"{cell} has no pin {pin} in Liberty ({name})")
                if net is None:
                    continue
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers, {self.driver[net]} and {name}/{pin}")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.inputs[name][pin] = net

    def single_input(self, name):
        pins = list(self.inputs[name].values())
        if len(pins) != 1:
            fail(f"{name} ({self.cells[name]}) has {len(pins)} connected inputs, not one")
        return pins[0]


# Clock tracing

class ClockTrace:
    """The root of each clock net, upward through repeaters: a gate's GCLK, a port, or other logic."""

    def __init__(self, circuit):
        self.circuit = circuit
        self.roots = {}

    def root(self, net):
        passed = []
        while net not in self.roots:
            if net in passed:
                fail(f"the clock net {net} lies on a loop of repeaters")
            passed.append(net)
            driver = self.circuit.driver.get(net)
            if driver is None:
                found = ("undriven", net, frozenset())
                break
            name, pin = driver
            if name is None:
                found = ("port", pin, frozenset())
                break
            cell = self.circuit.cells[name]
            if is_gate(cell) and pin == "GCLK":
                found = ("gate", name, frozenset())
                break
            if not is_repeater(cell):
                found = ("logic", name, frozenset())
                break
            net = self.circuit.single_input(name)
        else:
            found = self.roots[net]
        # Each net keeps its root and the repeaters between it and that root.
        repeaters = set(found[2])
        for net in reversed(passed):
            name = self.circuit.driver.get(net, (None, None))[0]
            if name is not None and is_repeater(self.circuit.cells[name]):
                repeaters.add(name)
            self.roots[net] = (found[0], found[1], frozenset(repeaters))
        return self.roots[passed[0]] if passed else found


# Hold tracing

def hold_source(circuit, name, holds, memo):
    """The start of the path that a hold cell delays: an input port, a register or macro output, or logic."""
    path = []
    net = circuit.single_input(name)
    while True:
        if net in memo:
            found = memo[net]
            break
        if net in path:
            fail(f"the trace back from {name} runs in a loop through {net}")
        path.append(net)
        driver = circuit.driver.get(net)
        if driver is None:
            found = ("undriven", net)
            break
        source, pin = driver
        if source is None:
            found = ("port", pin)
            break
        cell = circuit.cells[source]
        if source in holds or is_repeater(cell):
            net = circuit.single_input(source)
            continue
        if is_flop(cell) or is_gate(cell):
            found = ("register", source)
        elif source in circuit.macros:
            found = ("macro", source)
        else:
            found = ("logic", source)
        break
    for net in path:
        memo[net] = found
    return found


def cone_ports(circuit, start):
    """Input ports in the fan-in cone of a logic cell, which ends at registers and macros."""
    ports = set()
    stack, seen = [start], {start}
    while stack:
        name = stack.pop()
        for net in circuit.inputs[name].values():
            driver = circuit.driver.get(net)
            if driver is None:
                continue
            source, pin = driver
            if source is None:
                ports.add(pin)
                continue
            cell = circuit.cells[source]
            if not (is_flop(cell) or is_gate(cell) or source in circuit.macros or source in seen):
                seen.add(source)
                stack.append(source)
    return ports


def port_prefix(port):
    base = port.split("[")[0]
    return re.match(r"(.*?)(?:_?\d|$)", base)[1] or base


def port_group(level, port):
    if level == "vmu_access":
        for group, pattern in ACCESS_PORT_GROUPS:
            if re.match(pattern, port):
                return group
    return f"port {port_prefix(port)}"


# Tables

def table(title, header, rows, note=None):
    cells = [[str(cell) for cell in header]] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip())
    lines.append("   " + rule)
    for row in cells[1:]:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    lines.append("")
    if note:
        lines += [textwrap.fill(note, 100), ""]
    return lines


def literal(text):
    return f"``{text}``"


def mw(watts, digits=3):
    return f"{watts * 1e3:.{digits}f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "n/a"


def unit_of(name):
    if "." in name:
        return name.split(".")[0], "module"
    for kind, pattern in FLOW_KINDS:
        if re.match(pattern, name):
            return kind, "flow"
    return "level glue", "glue"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff", type=Path, help="the level's sign-off output folder")
    parser.add_argument("netlist", type=Path, help="the level's final netlist (final.v)")
    parser.add_argument("--limits", type=Path,
                        help="limits file with the fixed macro estimates (default: signoff/LEVEL.limits.toml)")
    parser.add_argument("--out", type=Path, help="write the tables here instead of standard output")
    parser.add_argument("--source", help="what the tables are of, for their first line")
    args = parser.parse_args()

    level, figures, notes = read_report(args.signoff)
    if not level:
        fail(f"{args.signoff / 'report.json'} names no top")
    instances = read_instances(args.signoff / "power" / "instances.tsv")
    activity = read_activity(args.signoff / "activity" / "activity.tcl")
    libs, check_folder = liberty_files(args.signoff / "power")
    directions, clock_pins, cells_of = read_liberty(libs)
    macro_cells = {cell for path in libs if path.parent == check_folder for cell in cells_of[path]}
    netlist = Netlist(args.netlist)
    if netlist.module != level:
        fail(f"{args.netlist} holds {netlist.module}, not {level}")
    circuit = Circuit(netlist, directions)
    circuit.macros = {name for name, cell in circuit.cells.items() if cell in macro_cells}

    if set(instances) != set(circuit.cells):
        only_power = sorted(set(instances) - set(circuit.cells))[:3]
        only_netlist = sorted(set(circuit.cells) - set(instances))[:3]
        fail(f"the power table and the netlist list different instances (only in the table: {only_power}, "
             f"only in the netlist: {only_netlist})")
    for name, row in instances.items():
        if row[0] != circuit.cells[name]:
            fail(f"{name} is a {row[0]} in the power table and a {circuit.cells[name]} in the netlist")

    # Fixed macro estimates
    limits_path = args.limits or Path(__file__).resolve().parents[1] / "signoff" / f"{level}.limits.toml"
    try:
        limits = tomllib.loads(readable(limits_path).read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{limits_path}: {error}")
    estimates = {cell: float(value) for cell, value in limits.get("power", {}).get("macro_mw", {}).items()}
    for note in notes:
        if found := re.match(r"each (\S+) counts with the (\S+) mW of its own run$", note):
            estimates[found[1]] = float(found[2])
    macro_rows = []
    for name in sorted(circuit.macros):
        cell = circuit.cells[name]
        macro_rows.append((name, cell, instances[name][4], estimates.get(cell, 0.0) / 1e3))

    # Sum check
    liberty_total = sum(row[4] for row in instances.values())
    estimate_total = sum(row[3] for row in macro_rows)
    summed = (liberty_total + estimate_total) * 1e3
    reported = figures["power_mw"]
    if abs(summed - reported) > SUM_TOLERANCE * reported:
        fail(f"the instances ({liberty_total * 1e3:.3f} mW) and the macros' additions ({estimate_total * 1e3:.3f} mW) "
             f"sum to {summed:.3f} mW, but report.json gives {reported:.3f} mW "
             f"({100 * (summed / reported - 1):+.2f}%, more than {100 * SUM_TOLERANCE:.1f}%)")
    logic_total = sum(row[4] for name, row in instances.items() if name not in circuit.macros)

    out = []
    made = f".. Made by scripts/power_record.py from {args.signoff} and {args.netlist}"
    out += [made, ""]
    title = f"``{level}``"
    out += [title, "-" * len(title), ""]
    if args.source:
        out += [f"Figures from {args.source}.", ""]

    # Power by part
    rows = [(part, f"{figures[key]:.3f}", percent(figures[key], reported)) for part, key in FIGURES]
    out += table("Power by part", ["Part", "mW", "% of total"], rows,
                 "Internal, switching and leakage power are Liberty power only. Clock, sequential, combinational "
                 "and macro power include what is added for the macros.")

    # Units
    units = defaultdict(lambda: [0.0, 0, ""])
    for name, row in instances.items():
        if name in circuit.macros:
            continue
        unit, kind = unit_of(name)
        units[unit][0] += row[4]
        units[unit][1] += 1
        units[unit][2] = kind
    ranked = sorted(units.items(), key=lambda item: -item[1][0])
    rows = []
    for unit, (watts, count, kind) in ranked[:TOP_UNITS]:
        label = literal(unit) if kind == "module" else unit
        rows.append((label, kind, f"{count:,}", mw(watts), percent(watts, logic_total)))
    rest = ranked[TOP_UNITS:]
    if rest:
        rows.append((f"{len(rest)} others", "", f"{sum(item[1][1] for item in rest):,}",
                     mw(sum(item[1][0] for item in rest)), percent(sum(item[1][0] for item in rest), logic_total)))
    rows.append(("logic", "", f"{sum(item[1][1] for item in ranked):,}", mw(logic_total), "100.0"))
    out += table("Largest units of the logic (Liberty power)", ["Unit", "Kind", "Cells", "mW", "% of logic"], rows)

    rows = [(literal(name), literal(cell), mw(liberty), mw(estimate), mw(liberty + estimate))
            for name, cell, liberty, estimate in macro_rows]
    if macro_rows:
        rows.append(("all macros", "", mw(sum(row[2] for row in macro_rows)), mw(estimate_total),
                     mw(sum(row[2] for row in macro_rows) + estimate_total)))
        out += table("Macros", ["Instance", "Cell", "Liberty mW", "Added mW", "Total mW"], rows,
                     "Added is the fixed estimate of the limits file for an SRAM, and the power of its own run "
                     "for a partition.")
    rows = [("Liberty power of every instance", mw(liberty_total)),
            ("added for the macros", mw(estimate_total)),
            ("sum", f"{summed:.3f}"),
            ("report.json power_mw", f"{reported:.3f}"),
            ("difference", f"{100 * (summed / reported - 1):+.3f} %")]
    out += table("Sum check", ["Item", "mW"], rows)

    # Clock gating
    trace = ClockTrace(circuit)
    flops = [name for name, cell in circuit.cells.items() if is_flop(cell)]
    behind = defaultdict(list)
    macros_behind = defaultdict(list)
    roots = Counter()
    gated_flops = set()
    clock_buffers = set()
    for name in flops:
        cell = circuit.cells[name]
        pins = [pin for pin in circuit.inputs[name] if pin.split("[")[0] in clock_pins[cell]]
        if len(pins) != 1:
            fail(f"the flop {name} ({cell}) has {len(pins)} connected clock pins")
        kind, root, repeaters = trace.root(circuit.inputs[name][pins[0]])
        clock_buffers |= repeaters
        roots[(kind, root if kind != "gate" else "")] += 1
        if kind == "gate":
            behind[root].append(name)
            gated_flops.add(name)
    gates = [name for name, cell in circuit.cells.items() if is_gate(cell)]
    for name in gates:
        clock_buffers |= trace.root(circuit.inputs[name]["CLK"])[2]
    macro_clocks = {}
    for name in sorted(circuit.macros):
        cell = circuit.cells[name]
        for pin, net in circuit.inputs[name].items():
            if pin.split("[")[0] in clock_pins[cell]:
                kind, root, repeaters = trace.root(net)
                clock_buffers |= repeaters
                macro_clocks[(name, pin)] = (kind, root)
                if kind == "gate":
                    macros_behind[root].append(f"{name}/{pin}")

    gated = sum(len(names) for names in behind.values())
    spare = sum(1 for name in flops if name.startswith("spare_") and name not in gated_flops)
    rows = [("flops", f"{len(flops):,}", "100.0"),
            ("behind a clock gate", f"{gated:,}", percent(gated, len(flops)))]
    for (kind, root), count in sorted(roots.items()):
        if kind == "port":
            rows.append((f"straight from the port {literal(root)}", f"{count:,}", percent(count, len(flops))))
        elif kind != "gate":
            rows.append((f"clocked by {kind} ({literal(root)})", f"{count:,}", percent(count, len(flops))))
    rows.append(("spare flops among the ungated", f"{spare:,}", percent(spare, len(flops))))
    rows.append(("clock gates", f"{len(gates):,}", ""))
    out += table("Flops and clock gates", ["Flops", "Cells", "% of flops"], rows,
                 "A flop counts as gated when its clock pin is reached from a gate's GCLK through buffers and "
                 "inverters alone.")

    def enabled(name):
        key = f"{name}.ENA"
        if key not in activity:
            fail(f"the activity has no entry for {key}")
        return activity[key][1]

    shown = [name for name in gates if len(behind[name]) >= GATE_MIN_FLOPS or name in macros_behind]
    shown.sort(key=lambda name: (-len(behind[name]), name))
    header = ["Gate", "Flops", "ENA high, %"]
    rows = [[literal(name), f"{len(behind[name]):,}", f"{100 * enabled(name):.1f}"] for name in shown]
    if macros_behind:
        header.append("Macro clock pins")
        for row, name in zip(rows, shown):
            row.append(", ".join(literal(pin) for pin in macros_behind.get(name, [])))
    if rows:
        title = f"Clock gates with {GATE_MIN_FLOPS} flops or more" + (", or with a macro" if macros_behind else "")
        out += table(title, header, rows,
                     None if macros_behind else "No macro clock pin lies behind a clock gate.")
    small = [name for name in gates if name not in shown]
    if small:
        out += [f"The other {len(small)} gates hold {sum(len(behind[name]) for name in small):,} flops, and are "
                f"enabled {100 * sum(enabled(name) for name in small) / len(small):.1f} % of the time on average.",
                ""]

    # SRAM clock pins
    srams = [name for name in sorted(circuit.macros) if circuit.cells[name].startswith("fakeram")]
    rows = []
    for name in srams:
        for pin in ("ce_in", "clk"):
            if f"{name}.{pin}" not in activity:
                fail(f"the activity has no entry for {name}.{pin}")
        if (name, "clk") not in macro_clocks:
            fail(f"{name} has no clock pin clk in the netlist")
        kind, root = macro_clocks[(name, "clk")]
        rows.append((literal(name), literal(circuit.cells[name]), f"{100 * activity[name + '.ce_in'][1]:.1f}",
                     f"{activity[name + '.clk'][0] / 1e6:.1f}", f"{kind} {literal(root)}", mw(instances[name][4])))
    if rows:
        out += table("SRAM clock pins", ["SRAM", "Cell", "ce_in high, %", "clk toggles, M/s", "clk from",
                                         "Liberty mW"], rows)

    rows = []
    for (name, pin), (kind, root) in sorted(macro_clocks.items()):
        if name in srams:
            continue
        if f"{name}.{pin}" not in activity:
            fail(f"the activity has no entry for {name}.{pin}")
        rows.append((literal(f"{name}/{pin}"), literal(circuit.cells[name]), f"{kind} {literal(root)}",
                     f"{activity[f'{name}.{pin}'][0] / 1e6:.1f}"))
    if rows:
        out += table("Other macro clock pins", ["Pin", "Cell", "Clock from", "Toggles, M/s"], rows)

    # Clock tree
    kinds = defaultdict(lambda: [0, 0.0])
    for name in clock_buffers:
        kind = unit_of(name)[0] if unit_of(name)[1] == "flow" else "other names"
        kinds[kind][0] += 1
        kinds[kind][1] += instances[name][4]
    rows = [(kind, f"{count:,}", mw(watts)) for kind, (count, watts) in sorted(kinds.items())]
    rows.append(("clock buffers", f"{len(clock_buffers):,}", mw(sum(instances[name][4] for name in clock_buffers))))
    rows.append(("clock gates", f"{len(gates):,}", mw(sum(instances[name][4] for name in gates))))
    out += table("Clock tree", ["Cells", "Count", "mW"], rows,
                 "Clock buffers are the buffers and inverters that the trace passes from the clock ports to the "
                 "clock pins of flops, gates and macros.")

    # Hold cells
    holds = {name for name, cell in circuit.cells.items()
             if re.match(r"hold\d+$", name) or is_delay_cell(cell)}
    named = {name for name in holds if re.match(r"hold\d+$", name)}
    rows = [(f"named {literal('hold*')}", f"{len(named):,}", mw(sum(instances[name][4] for name in named), 4))]
    resized = sorted(holds - named)
    if resized:
        rows.append(("delay cells HB1xp67 to HB4xp67 with other names", f"{len(resized):,}",
                     mw(sum(instances[name][4] for name in resized), 4)))
    masters = Counter(re.sub(r"_ASAP7_75t_\w+$", "", circuit.cells[name]) for name in holds)
    out += table("Hold cells", ["Recognized as", "Cells", "mW"], rows,
                 "Cells: " + ", ".join(f"{literal(cell)} {count:,}" for cell, count in sorted(masters.items())) + ".")
    memo = {}
    cones = {}
    groups = defaultdict(lambda: [0, 0, 0.0])
    for name in holds:
        kind, source = hold_source(circuit, name, holds, memo)
        through_logic = kind == "logic"
        if kind == "port":
            group = port_group(level, source)
        elif kind in ("register", "macro"):
            group = "internal"
        elif kind == "logic":
            if source not in cones:
                cones[source] = sorted({port_group(level, port) for port in cone_ports(circuit, source)})
            found = cones[source]
            if not found:
                group = "internal"
            elif len(found) == 1:
                group = found[0]
            else:
                group = "several port groups"
        else:
            group = f"undriven ({source})"
        groups[group][0] += 1
        groups[group][1] += through_logic
        groups[group][2] += instances[name][4]
    rows = [(group, f"{count:,}", f"{logic:,}", mw(watts, 4)) for group, (count, logic, watts) in
            sorted(groups.items(), key=lambda item: (-item[1][0], item[0]))]
    rows.append(("all", f"{len(holds):,}", f"{sum(item[1] for item in groups.values()):,}",
                 mw(sum(instances[name][4] for name in holds), 4)))
    out += table("Hold cells by the source of their path", ["Source", "Cells", "Through logic", "mW"], rows,
                 "Each hold cell is traced back through buffers, inverters and other hold cells to an input port "
                 "or to a register or macro output (internal). Where a logic cell comes first, the ports in its "
                 "input cone decide the group, and a cone with registers alone counts as internal.")

    text = "\n".join(out).rstrip() + "\n"
    if args.out:
        args.out.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
