#!/usr/bin/env python3
"""Traces the scan chains of a final netlist and writes a shift testbench for them."""

import argparse
import re
import sys
from pathlib import Path

PATTERN_BITS = 40
SHIFT_PERIOD_NS = 10
FLOP_DELAY_NS = 0.1


class NetlistError(Exception):
    pass


# Verilog text

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []

    def bits(self, name):
        if name not in self.width:
            return [name]
        high, low = self.width[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_range(stream):
    high = int(next(stream))
    if next(stream) != ":":
        raise NetlistError("bad range")
    low = int(next(stream))
    if next(stream) != "]":
        raise NetlistError("bad range")
    return high, low


def parse_expression(stream, token, module):
    """Returns the bits of a connection, most significant first."""
    if token == "{":
        bits = []
        token = next(stream)
        while token != "}":
            if token != ",":
                part, token = parse_expression(stream, token, module)
                bits.extend(part)
            else:
                token = next(stream)
        return bits, next(stream)
    if "'" in token:
        width, value = token.split("'")
        value = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(width)))], next(stream)
    name = token
    token = next(stream)
    if token == "[":
        index = next(stream)
        token = next(stream)
        if token == ":":
            low = next(stream)
            next(stream)
            high = int(index)
            step = -1 if high >= int(low) else 1
            return [f"{name}[{bit}]" for bit in range(high, int(low) + step, step)], next(stream)
        return [f"{name}[{index}]"], next(stream)
    return module.bits(name) if module else [name], token


def parse_netlist(path):
    modules = {}
    stream = tokens(Path(path).read_text())
    for token in stream:
        if token != "module":
            continue
        module = Module(next(stream))
        token = next(stream)
        if token == "(":
            while token != ")":
                token = next(stream)
                if token not in (",", ")"):
                    module.ports.append(token)
            next(stream)
        token = next(stream)
        while token != "endmodule":
            if token in ("input", "output", "inout", "wire"):
                kind = token
                token = next(stream)
                width = None
                if token == "[":
                    width = parse_range(stream)
                    token = next(stream)
                while token != ";":
                    if token != ",":
                        if kind != "wire":
                            module.direction[token] = kind
                        if width:
                            module.width[token] = width
                    token = next(stream)
                token = next(stream)
            elif token == "assign":
                left, token = parse_expression(stream, next(stream), module)
                right, token = parse_expression(stream, next(stream), module)
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {path}")
                for target, source in zip(left, right):
                    module.instances.append(("assign", f"assign{len(module.instances)}",
                                             {"A": [source], "Y": [target]}))
                token = next(stream)
            else:
                cell = token
                name = next(stream)
                if name == "#":
                    raise NetlistError(f"parameters on {cell} in {path}")
                pins = {}
                token = next(stream)
                if token != "(":
                    raise NetlistError(f"instance {name} of {cell} in {path}")
                token = next(stream)
                while token != ")":
                    if token == ".":
                        pin = next(stream)
                        next(stream)
                        token = next(stream)
                        bits = []
                        if token != ")":
                            bits, token = parse_expression(stream, token, module)
                        pins[pin] = bits
                    token = next(stream)
                next(stream)
                module.instances.append((cell, name, pins))
                token = next(stream)
        modules[module.name] = module
    return modules


# Cell models

def model_ports(path):
    """Port directions of the modules in a behavioural model file."""
    found = {}
    for name, header in re.findall(r"module\s+(\w+)\s*\((.*?)\);", Path(path).read_text(), flags=re.S):
        found[name] = {port: kind for kind, port in
                       re.findall(r"\b(input|output)\b[^,]*?(\w+)\s*(?:,|$)", header.strip())}
    return found


def cell_models(platform, overrides, output):
    """Writes the kit's cell models for every Vt without their timing blocks.

    The specify blocks are dropped and the delayed inputs of the timing checks
    are wired straight. Every flop output gets a small delay, so that in a
    zero-delay clock tree no flop sees its neighbour's new value on the same
    edge.
    """
    text = []
    directions = {}
    for path in sorted(Path(platform, "verilog", "stdcell").glob("asap7sc7p5t_*_RVT_*.v")):
        source = re.sub(r"specify.*?endspecify", "", path.read_text(), flags=re.S)
        source = re.sub(r"`timescale[^\n]*", "", source)
        for primitive in re.finditer(r"`ifdef _udp_def.*?endprimitive\s*`endif", source, flags=re.S):
            text.append(primitive.group(0))
        for body in re.finditer(r"module (\w+)_ASAP7_75t_R\b(.*?)endmodule", source, flags=re.S):
            name, rest = body.groups()
            delayed = re.findall(r"\bdelayed_(\w+)", rest)
            rest = rest.replace("// Timing", "".join(
                f"assign delayed_{pin} = {pin};\n\t" for pin in dict.fromkeys(delayed)), 1)
            if "altos_dff" in rest:
                rest = re.sub(r"\bbuf \((\w+), (int_fwire_IQN?)\)", rf"buf #({FLOP_DELAY_NS}) (\1, \2)", rest)
            pins = {}
            for kind, names in re.findall(r"\b(input|output)\s+([^;]+);", rest):
                for pin in names.split(","):
                    pins[pin.strip()] = kind
            for vt in ("R", "L", "SL"):
                cell = f"{name}_ASAP7_75t_{vt}"
                directions[cell] = pins
                if cell not in overrides:
                    text.append(f"module {cell}{rest}endmodule\n")
    for name in re.findall(r"module (\w+)_ASAP7_75t_R;", Path(platform, "verilog", "stdcell", "empty.v").read_text()):
        for vt in ("R", "L", "SL"):
            directions[f"{name}_ASAP7_75t_{vt}"] = {}
            text.append(f"module {name}_ASAP7_75t_{vt};\nendmodule\n")
    Path(output).write_text("`timescale 1ns/1ps\n" + "\n".join(text))
    return directions


# Chains

REPEATERS = {r"BUFx": False, r"HB\d": False, r"INVx": True, r"CKINVDCx": True}


def repeater(cell):
    """Whether a buffer or inverter cell inverts, or None for any other cell."""
    for pattern, inverting in REPEATERS.items():
        if re.match(pattern, cell):
            return inverting
    return None


class Chains:
    def __init__(self, module, directions, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.outputs = {}
        for cell, name, pins in module.instances:
            kinds = directions.get(cell)
            if cell in blocks:
                kinds = blocks[cell].module.direction
            if cell == "assign":
                kinds = {"A": "input", "Y": "output"}
            if kinds is None:
                raise NetlistError(f"no model for {cell} ({name})")
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    key = self.pin_bit(cell, pin, len(bits), index)
                    if kinds.get(pin) == "input":
                        self.loads.setdefault(bit, []).append((cell, name, key))
                    elif kinds.get(pin) == "output":
                        self.outputs[(name, key)] = bit

    def pin_bit(self, cell, pin, count, index):
        if cell in self.blocks:
            bits = self.blocks[cell].module.bits(pin)
            if len(bits) != count:
                raise NetlistError(f"{count} bits on {cell} pin {pin}")
            return bits[index]
        return pin

    def successor(self, net):
        """The next chain element behind a net, through buffers and inverters."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out[") and self.module.direction.get(net.split("[")[0]) == "output":
                found.append(("port", net, inverted))
            for cell, name, pin in self.loads.get(net, []):
                if cell in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (cell, name, pin), inverted))
                elif pin == "SI":
                    found.append(("flop", (cell, name), inverted))
                elif cell == "assign" or (repeater(cell) is not None and pin == "A"):
                    output = self.outputs.get((name, "Y"))
                    if output:
                        pending.append((output, inverted ^ bool(cell != "assign" and repeater(cell))))
        return found

    def trace(self, index):
        net = f"scan_in[{index}]"
        length = 0
        inverted = False
        elements = []
        visited = set()
        while True:
            found = self.successor(net)
            if len(found) != 1:
                raise NetlistError(f"{self.module.name} chain {index}: {len(found)} successors of net {net}")
            kind, element, through = found[0]
            if element in visited:
                raise NetlistError(f"{self.module.name} chain {index} meets {element} twice")
            visited.add(element)
            inverted ^= through
            if kind == "port":
                if element != f"scan_out[{index}]":
                    raise NetlistError(f"{self.module.name} chain {index} ends at {element}")
                return {"length": length, "inverted": inverted, "elements": elements}
            if kind == "flop":
                cell, name = element
                output = self.outputs.get((name, "QN")) or self.outputs.get((name, "Q"))
                if output is None:
                    raise NetlistError(f"{name} drives nothing")
                inverted ^= (name, "QN") in self.outputs
                length += 1
                elements.append(name)
            else:
                cell, name, pin = element
                chain = int(pin[len("scan_in["):-1])
                inner = self.blocks[cell].chains[chain]
                length += inner["length"]
                inverted ^= inner["inverted"]
                elements.append(f"{name}/{chain}")
                output = self.outputs.get((name, f"scan_out[{chain}]"))
                if output is None:
                    raise NetlistError(f"{name} scan_out[{chain}] is open")
            net = output


class Block:
    """A partition as the top sees it: its module and its traced chains."""

    def __init__(self, module, chains):
        self.module = module
        self.chains = chains


def trace_level(module, directions, blocks):
    chains = Chains(module, directions, blocks)
    count = len(module.bits("scan_in"))
    return [chains.trace(index) for index in range(count)]


def check_report(level, chains, report):
    """Holds the traced chains to the chain report that stitching wrote."""
    lines = [line.split() for line in Path(report).read_text().splitlines() if line.strip()]
    if len(lines) != len(chains):
        return [f"{level}: {len(lines)} chains in {report}, {len(chains)} in the netlist"]
    problems = []
    for index, (fields, chain) in enumerate(zip(lines, chains)):
        if int(fields[0]) != index or int(fields[1]) != chain["length"]:
            problems.append(f"{level} chain {index}: {fields[1]} flops in {report}, {chain['length']} traced")
        ends = [name.replace("\\", "") for name in fields[2:4]]
        traced = [chain["elements"][0], chain["elements"][-1]]
        if ends != traced:
            problems.append(f"{level} chain {index}: ends {' '.join(ends)} in {report}, {' '.join(traced)} traced")
    return problems


def show(level, chains):
    for index, chain in enumerate(chains):
        polarity = "inverting" if chain["inverted"] else "not inverting"
        print(f"{level} chain {index}: {chain['length']} flops, {polarity}")


# Testbench

def pattern(index):
    """A walking one, then 1100, then the chain number and its complement."""
    code = format(index, "08b")
    complement = "".join("1" if bit == "0" else "0" for bit in code)
    bits = "10000000" + "1100" * 4 + code + complement
    assert len(bits) == PATTERN_BITS
    return bits


def testbench(level, module, chains, clocks):
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    cycles = longest + PATTERN_BITS + 8
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int BITS = {PATTERN_BITS};",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  logic clk = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  logic [BITS-1:0] pattern [CHAINS];",
        "  int length [CHAINS];",
        "  bit invert [CHAINS];",
        "  int checked [CHAINS];",
        "  int errors = 0;",
        "",
        f"  always #{SHIFT_PERIOD_NS / 2} clk = ~clk;",
        "",
        f"  {module.name} dut (",
    ]
    connections = []
    for port in module.ports:
        if port in clocks:
            connections.append(f"    .{port}(clk)")
        elif port == "scan_en":
            connections.append(f"    .{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif module.direction[port] == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    for index, chain in enumerate(chains):
        lines.append(f"    pattern[{index}] = {PATTERN_BITS}'b{pattern(index)};")
        lines.append(f"    length[{index}] = {chain['length']};")
        lines.append(f"    invert[{index}] = 1'b{int(chain['inverted'])};")
    lines += [
        "  end",
        "",
        "  // Bit k of a chain enters before edge k+1 and must leave scan_out",
        "  // after edge k+length, inverted where the chain holds an odd number",
        "  // of inversions. After the pattern the inputs stay low.",
        "  initial begin",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++)",
        "        scan_in[chain] = cycle < BITS ? pattern[chain][BITS - 1 - cycle] : 1'b0;",
        "      @(posedge clk);",
        "      @(negedge clk);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        automatic int position = cycle + 1 - length[chain];",
        "        automatic logic expected;",
        "        if (position < 0)",
        "          continue;",
        "        expected = (position < BITS ? pattern[chain][BITS - 1 - position] : 1'b0) ^ invert[chain];",
        "        checked[chain]++;",
        "        if (scan_out[chain] !== expected) begin",
        "          errors++;",
        "          if (errors <= 20)",
        "            $display(\"MISMATCH chain %0d bit %0d after edge %0d: scan_out %b, expected %b\",",
        "                     chain, position, cycle + 1, scan_out[chain], expected);",
        "        end",
        "      end",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"chain %0d: %0d flops, %s, %0d bits checked\", chain, length[chain],",
        "               invert[chain] ? \"inverting\" : \"not inverting\", checked[chain]);",
        "    if (errors) begin",
        f"      $error(\"{level}: %0d scan_out bits wrong\", errors);",
        "      $display(\"SCAN FAIL\");",
        "    end else begin",
        "      $display(\"SCAN PASS\");",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the chain report of the level's stitching")
    parser.add_argument("--partition", nargs=3, action="append", default=[],
                        metavar=("NAME", "NETLIST", "CHAINS"))
    parser.add_argument("--platform", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="the project's own simulation models")
    parser.add_argument("--clocks", default="clk apb_clk")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    overrides = {}
    for path in arguments.models:
        overrides.update(model_ports(path))
    directions = cell_models(arguments.platform, overrides, out / "cells.v")
    directions.update(overrides)

    problems = []
    try:
        blocks = {}
        for name, netlist, report in arguments.partition:
            modules = parse_netlist(netlist)
            if name not in modules:
                raise NetlistError(f"{netlist} holds no module {name}")
            chains = trace_level(modules[name], directions, {})
            problems += check_report(name, chains, report)
            blocks[name] = Block(modules[name], chains)
            show(name, chains)
        modules = parse_netlist(arguments.netlist)
        if arguments.level not in modules:
            raise NetlistError(f"{arguments.netlist} holds no module {arguments.level}")
        module = modules[arguments.level]
        chains = trace_level(module, directions, blocks)
        problems += check_report(arguments.level, chains, arguments.chains)
    except (NetlistError, OSError, StopIteration) as error:
        print(f"scan shift {arguments.level}: {error or 'netlist ends early'}", file=sys.stderr)
        return 1
    show(arguments.level, chains)

    clocks = [port for port in arguments.clocks.split() if port in module.direction]
    (out / "scan_shift_tb.sv").write_text(testbench(arguments.level, module, chains, clocks))
    files = [str(out / "cells.v"), *arguments.models, *(netlist for _, netlist, _ in arguments.partition),
             arguments.netlist, str(out / "scan_shift_tb.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")

    # The bench is written even where the chain report disagrees, so that
    # the shift is still simulated over the traced chains.
    for problem in problems:
        print(f"scan shift {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
