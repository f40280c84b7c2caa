#!/usr/bin/env python3
"""Partition port budgets derived again for another period, from a port budget run.

    grade_budgets.py GROUPS.tsv PERIOD_PS [MARGIN_PS]

GROUPS.tsv is the setup table of one `make port-budget` run (func, SS) on the
flat top at the build's own period: for each group the time outside the
partition at its worst pin, its budget and the flat slack of that pin's path.
A time outside is the top's logic and wire, the neighbour's register and, for
the port-facing groups, the specification's port delay: all fixed in
picoseconds, so it does not shrink with the period.

For each group the table gives, at PERIOD_PS:
  share       the least whole percent of the period that holds the time
              outside with the plan's margin (MARGIN_PS, 30 by default)
  inside      what that share leaves inside the partition, less the setup
              uncertainty, against what the partition's own end of the path
              takes now (the build's period, less the uncertainty, the time
              outside and the flat slack)
  verdict     fits, or short by the difference
Flat slack is the worst pin's flat slack moved to the new period, which takes
the difference of the periods from it, since every time on the path is fixed.
Grant loops (a valid out of one partition, the top's combinational grant and
the ready into another) are one path through the top, so their verdict is
that flat slack against the margin.

It fails on a missing column, an unparsed number or an empty table.
"""

import csv
import math
import sys

UNCERTAINTY_PS = 35.0
GRANT_GROUPS = ("src*_ready", "src*_valid src*_bank", "rsp_valid rsp_source", "rsp_ready", "ar_valid aw_valid",
                "ar_ready aw_ready")


def fail(message):
    sys.exit(f"grade_budgets: {message}")


def main(argv):
    if len(argv) not in (3, 4):
        sys.exit(__doc__)
    table, period = argv[1], float(argv[2])
    margin = float(argv[3]) if len(argv) == 4 else 30.0
    with open(table) as stream:
        rows = [row for row in csv.DictReader(stream, delimiter="\t")
                if row.get("mode") == "func" and row.get("check") == "setup"]
    if not rows:
        fail(f"{table} has no func setup group")
    needed = ("partition", "direction", "share", "budget_ps", "outside_ps", "slack_ps", "pin", "ports")
    for key in needed:
        if key not in rows[0]:
            fail(f"{table} has no column {key}")
    build_period = None
    out = []
    out.append(f".. list-table:: Port budgets at {period:.0f} ps from the times outside measured at the build's period"
               f" (margin {margin:.0f} ps)")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - " + "\n     - ".join(["Partition", "Group", "Dir", "Share now", "Outside (ps)",
                                             "Share needed", "Inside left (ps)", "Inside now (ps)",
                                             "Flat slack (ps)", "Verdict"]))
    for row in rows:
        try:
            share = float(row["share"])
            budget = float(row["budget_ps"])
            outside = float(row["outside_ps"])
            slack = float(row["slack_ps"])
        except ValueError:
            fail(f"unparsed figure in the row of {row['pin']}")
        if share <= 0:
            fail(f"share {share} of {row['pin']}")
        this_period = budget / share
        if build_period is None:
            build_period = this_period
        elif abs(this_period - build_period) > 1.0:
            fail(f"the budgets of {table} come from more than one period")
        ports = row["ports"]
        words = ports.split()
        group = " ".join(words[:2]) + (" ..." if len(words) > 2 else "")
        need_share = math.ceil((outside + margin) / period * 100.0 - 1e-9) / 100.0
        inside_now = build_period - UNCERTAINTY_PS - outside - slack
        inside_left = period * (1.0 - need_share) - UNCERTAINTY_PS
        grant = any(all(word in words for word in loop.split()) for loop in GRANT_GROUPS)
        flat_slack = slack - (build_period - period)
        if grant:
            verdict = ("grant loop fits" if flat_slack >= margin else
                       f"grant loop short by {margin - flat_slack:.0f} ps")
        elif inside_left >= inside_now:
            verdict = "fits"
        else:
            verdict = f"short by {inside_now - inside_left:.0f} ps"
        out.append("   * - " + "\n     - ".join([
            f"``{row['partition']}``", f"``{group}``", row["direction"], f"{share * 100:.0f}%", f"{outside:.0f}",
            f"{need_share * 100:.0f}%", f"{inside_left:.0f}", f"{inside_now:.0f}", f"{flat_slack:+.0f}", verdict]))
    print("\n".join(out))
    print()
    print(f"The times outside were measured at {build_period:.0f} ps.")


if __name__ == "__main__":
    main(sys.argv)
