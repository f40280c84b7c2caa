#!/usr/bin/env python3
"""Design description of a speed grade, generated from the committed one.

    grade_design.py designs/LEVEL.json PERIOD_PS OUT.json

The grade's description differs only in the core clock: clk takes the grade's
period and target, and every bench run gets +period_ns, so that the bench, the
workload's activity and the power of the grade run at that period. Every other
field is copied. It fails on a description without a clk clock or a bench, and
on a run that already sets its own period.
"""

import json
import sys


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    source, period_text, target = argv[1:]
    period = float(period_text) / 1000.0
    if not 0 < period < 100:
        sys.exit(f"grade_design: {period_text} is no period in ps")
    with open(source) as stream:
        design = json.load(stream)
    clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == "clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {source} has {len(clocks)} clocks on the port clk, not one")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    bench = design.get("bench")
    if not bench or not bench.get("plusargs"):
        sys.exit(f"grade_design: {source} has no bench runs")
    runs = []
    for plusargs in bench["plusargs"]:
        if "+period_ns=" in plusargs:
            sys.exit(f"grade_design: the run '{plusargs}' of {source} sets its own period")
        runs.append(f"{plusargs} +period_ns={period:.3f}")
    bench["plusargs"] = runs
    with open(target, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main(sys.argv)
