#!/usr/bin/env python3
"""Sorts the worst setup paths of one run of scripts/grade_paths.tcl into classes.

    grade_paths.py LEVEL FOLDER [FOLDER2 LEVEL2 ...]

LEVEL is vmu_bank, vmu_access, ormer_vmu (the top alone, its partitions as
timing views) or flat (the whole unit cell by cell). FOLDER holds the
paths.rpt and summary.txt of that run. The output is an RST table for each
run: every class with its paths, failing endpoints and worst slack, and for
the worst path of the class its logic levels and the split of its delay.

Each path's delay is split into:
  cells     clock-to-output, every cell arc of the data path, the input
            driver and the setup time of the endpoint
  wires     every net arc of the data path
  clock     launch clock latency less capture clock latency, less the
            reconvergence credit: what the clock takes from the period
  external  the input or output delay of a port
The parts and the clock uncertainty must add up to the period less the slack within
1 ps, or the script stops: an unparsed line is no pass.

Classes, first match wins:
  sram gate      ends at the enable of an SRAM wrapper's clock gate
  sram access    starts at an SRAM or ends at one of its pins
  lane/vcmd      starts or ends at a lane or vector command port
  axi            starts or ends at an AXI4 port
  grant loop     starts and ends in partitions, across the top's logic, or,
                 in a partition, starts at a grant input or ends at a valid
                 output of a combinational grant (src*_ready, rsp_ready,
                 ar_ready, aw_ready; src*_valid, src*_bank, rsp_valid,
                 rsp_source, ar_valid, aw_valid)
  partition port any other path from or to a partition pin, or, in a
                 partition, from or to one of its ports
  span           a top path from or to the crossbars or the memory-port
                 stations
  within unit    every other path
"""

import re
import sys

PORT_DRIVEN = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((.+)\)\s*$")
LABELLED = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(\S.*)$")
ARRIVAL = re.compile(r"^\s+(-?[\d.]+)\s+data (arrival|required) time\s*$")
PARTITIONS = re.compile(r"^(u_bank\d|u_access)(/|$)")
GRANT_INPUTS = re.compile(r"^(src\d_ready|rsp_ready|ar_ready|aw_ready)$")
GRANT_OUTPUTS = re.compile(r"^(src\d_valid|src\d_bank(\[\d+\])?|rsp_valid|rsp_source(\[\d+\])?|ar_valid|aw_valid)$")
SPAN_UNITS = re.compile(r"^(u_request_crossbar|u_response_crossbar|u_memory_read|u_memory_write)[./]")
CLASSES = ["sram gate", "sram access", "lane/vcmd", "axi", "grant loop", "partition port", "span", "within unit"]


def fail(message):
    sys.exit(f"grade_paths: {message}")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse(report):
    """Yields each path as a dict of its header and its two sections."""
    text = open(report).read()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        fail(f"{report} holds no path")
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end_line = next((line for line in lines if line.startswith("Endpoint: ")), None)
        if end_line is None:
            fail(f"a path from {start} has no endpoint")
        end = end_line.split()[1]
        slack_line = next((line for line in lines if line.rstrip().endswith(("slack (VIOLATED)", "slack (MET)"))), None)
        if slack_line is None:
            fail(f"the path {start} to {end} has no slack")
        slack = float(slack_line.split()[0])
        body = []
        section = "arrival"
        arrival = {"lines": [], "total": None}
        required = {"lines": [], "total": None}
        started = False
        for line in lines:
            if line.startswith("---"):
                started = True
                continue
            if not started or not line.strip():
                continue
            match = ARRIVAL.match(line)
            if match:
                target = arrival if match.group(2) == "arrival" else required
                if target["total"] is None:
                    target["total"] = float(match.group(1))
                section = "required"
                continue
            if line.rstrip().endswith(("slack (VIOLATED)", "slack (MET)")):
                break
            (arrival if section == "arrival" else required)["lines"].append(line)
        if arrival["total"] is None or required["total"] is None:
            fail(f"the path {start} to {end} lacks its arrival or required time")
        yield {"start": start, "end": end, "slack": slack, "arrival": arrival, "required": required}


def read_line(line, start, end):
    """One line of a path section: a pin with its cell, or a labelled time."""
    pin_match = PORT_DRIVEN.match(line)
    if pin_match:
        delay, time, _, pin, cell = pin_match.groups()
        return "pin", float(delay), float(time), pin, cell
    label_match = LABELLED.match(line)
    if label_match:
        label = re.sub(r"^[\^v] +", "", label_match.group(3))
        return "label", float(label_match.group(1)), float(label_match.group(2)), label, None
    fail(f"unparsed line in {start} to {end}: {line}")


def split(path):
    start, end = path["start"], path["end"]
    cells = wires = external = 0.0
    levels = 0
    launch = None
    previous_instance = None
    through_top = False
    edge = None
    data = False
    for line in path["arrival"]["lines"]:
        kind, delay, time, name, cell = read_line(line, start, end)
        if kind == "pin":
            pin = name
            instance = instance_of(pin)
            if not data:
                if pin.startswith(start + "/") or (pin == start and cell == "in"):
                    # the startpoint: its clock pin, or an input port after its external delay
                    if pin == start:
                        cells += delay
                        data = True
                        previous_instance = pin
                        continue
                    launch = time
                    data = True
                    previous_instance = instance
                continue
            if instance == previous_instance:
                cells += delay
                if instance != start:
                    levels += 1
            else:
                wires += delay
            if "/" in pin and not PARTITIONS.match(pin) and instance != start and pin != end:
                through_top = True
            previous_instance = instance
        else:
            label = name
            if label.startswith("clock ") and "edge" in label:
                edge = time
            elif label == "clock source latency":
                pass
            elif label == "input external delay":
                launch = time - delay
                external += delay
            else:
                fail(f"unparsed line in {start} to {end}: {line}")
    if launch is None:
        fail(f"no launch clock found on {start} to {end}")
    capture = None
    capture_edge = None
    credit = setup = uncertainty = 0.0
    last_clock_time = None
    for line in path["required"]["lines"]:
        kind, delay, time, name, _ = read_line(line, start, end)
        if kind == "pin":
            last_clock_time = time
            if capture is None and name.startswith(end + "/"):
                capture = time
        else:
            label = name
            if label.startswith("clock ") and "edge" in label:
                capture_edge = time
                last_clock_time = time
            elif label == "clock source latency":
                last_clock_time = time
            elif label == "clock uncertainty":
                uncertainty += -delay
            elif label == "max_delay":
                # a set_max_delay bound that ignores clock latency takes the place of the edge
                capture_edge = time
                last_clock_time = time
            elif label == "clock reconvergence pessimism":
                credit += delay
            elif label in ("library setup time", "clock gating setup time"):
                setup += -delay
            elif label == "output external delay":
                external += -delay
                capture = last_clock_time if capture is None else capture
            else:
                fail(f"unparsed line in {start} to {end}: {line}")
    if capture is None:
        capture = last_clock_time
    if capture_edge is None or capture is None:
        fail(f"no capture clock found on {start} to {end}")
    clock = (launch - (edge or 0.0)) - (capture - capture_edge) - credit
    cells += setup
    period = capture_edge - (edge or 0.0)
    total = cells + wires + clock + external + uncertainty
    if abs((period - total) - path["slack"]) > 1.0:
        fail(f"the parts of {start} to {end} add up to {total:.1f} ps against a period of {period:.1f} "
             f"and a slack of {path['slack']:.1f}")
    return {"levels": levels, "cells": cells, "wires": wires, "clock": clock, "external": external,
            "through_top": through_top}


def port_name(name):
    return "/" not in name and "." not in name and "$" not in name


def classify(level, path, parts):
    start, end = path["start"], path["end"]
    if re.search(r"u_(tag|data)[^/]*\.u_gate\.u_icg$", end) or re.search(r"u_(tag|data)[^/]*\.u_gate\.u_icg$", instance_of(end)):
        return "sram gate"
    if start.endswith("u_macro") or re.search(r"u_macro/", end) or end.endswith("u_macro"):
        return "sram access"
    ends = (start, end)
    bare = [name for name in ends if port_name(name)]
    if any(re.match(r"^(lane\d|vcmd_)", name) for name in bare):
        return "lane/vcmd"
    if any(name.startswith("axi_") for name in bare):
        return "axi"
    in_partition = [bool(PARTITIONS.match(name)) for name in ends]
    if level in ("flat", "ormer_vmu"):
        if all(in_partition) and (parts["through_top"] or start.split("/")[0] != end.split("/")[0]):
            return "grant loop"
        if any(in_partition) and not all(in_partition):
            return "partition port"
        if all(in_partition):
            if "/" not in start or "/" not in end:
                return "within unit"
            inner_start, inner_end = start.split("/", 1)[1], end.split("/", 1)[1]
            if inner_start.endswith("u_macro") or "u_macro/" in inner_end:
                return "sram access"
            return "within unit"
        if any(SPAN_UNITS.match(name) for name in ends):
            return "span"
        return "within unit"
    if level in ("vmu_bank", "vmu_access"):
        if GRANT_INPUTS.match(start) or GRANT_OUTPUTS.match(end):
            return "grant loop"
        if bare:
            return "partition port"
        return "within unit"
    fail(f"unknown level {level}")


def summary(folder):
    figures = {}
    for line in open(f"{folder}/summary.txt"):
        key, value = line.split()
        figures[key] = float(value)
    for key in ("period_ps", "wns_ps", "tns_ps", "failing_endpoints", "timed_endpoints"):
        if key not in figures:
            fail(f"{folder}/summary.txt lacks {key}")
    return figures


def table(level, folder):
    figures = summary(folder)
    classes = {name: {"paths": 0, "failing": 0, "worst": None} for name in CLASSES}
    for path in parse(f"{folder}/paths.rpt"):
        parts = split(path)
        name = classify(level, path, parts)
        entry = classes[name]
        entry["paths"] += 1
        if path["slack"] < 0:
            entry["failing"] += 1
        if entry["worst"] is None or path["slack"] < entry["worst"][0]["slack"]:
            entry["worst"] = (path, parts)
    reported = sum(entry["paths"] for entry in classes.values())
    out = []
    out.append(f".. list-table:: {level}: WNS {figures['wns_ps']:+.1f} ps, TNS {figures['tns_ps'] / 1000:.2f} ns, "
               f"{figures['failing_endpoints']:.0f} of {figures['timed_endpoints']:.0f} endpoints failing at "
               f"{figures['period_ps']:.0f} ps (worst {reported} endpoints sorted)")
    out.append("   :header-rows: 1")
    out.append("")
    header = ["Class", "Paths", "Failing", "Worst (ps)", "Levels", "Cells", "Wires", "Clock", "External", "Worst path"]
    out.append("   * - " + "\n     - ".join(header))
    for name in CLASSES:
        entry = classes[name]
        if not entry["paths"]:
            out.append(f"   * - {name}\n     - 0\n     - 0\n     - \n     - \n     - \n     - \n     - \n     - \n     - ")
            continue
        path, parts = entry["worst"]
        row = [name, str(entry["paths"]), str(entry["failing"]), f"{path['slack']:+.1f}", str(parts["levels"]),
               f"{parts['cells']:.0f}", f"{parts['wires']:.0f}", f"{parts['clock']:.0f}", f"{parts['external']:.0f}",
               f"``{path['start']}`` to ``{path['end']}``"]
        out.append("   * - " + "\n     - ".join(row))
    return "\n".join(out) + "\n"


def main(argv):
    if len(argv) < 3 or len(argv) % 2 == 0:
        sys.exit(__doc__)
    for index in range(1, len(argv), 2):
        print(table(argv[index], argv[index + 1]))


if __name__ == "__main__":
    main(sys.argv)
