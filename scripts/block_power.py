#!/usr/bin/env python3
# ==========================================================================
# block_power.py
# Whole-block power, macros included, in the idle and workload windows
# ==========================================================================

import argparse
import os
import sys

from power_breakdown import BreakdownError, read_instances, read_report, report_layouts, same_layout
from spare_plan import PlanError, SparePlan


def main():
    parser = argparse.ArgumentParser(description="Whole-block power of the idle and workload windows against their limits.")
    parser.add_argument("idle", help="report.json of the sign-off power run over the idle window")
    parser.add_argument("full", help="report.json of the sign-off power run over the workload window")
    parser.add_argument("--idle-limit", type=float, required=True, help="idle limit in mW")
    parser.add_argument("--full-limit", type=float, required=True, help="full-load limit in mW")
    parser.add_argument("--layout", help="the DEF that both reports must judge (needed where the full report names several)")
    parser.add_argument("--idle-instances", help="its power/instances.tsv, for the spares (default: beside the report)")
    parser.add_argument("--full-instances", help="its power/instances.tsv, for the spares (default: beside the report)")
    parser.add_argument("--plan", default="flow/spare_plan.tsv", help="spare plan, whose cells' power is given apart")
    args = parser.parse_args()

    def beside(report):
        return os.path.join(os.path.dirname(report), "power", "instances.tsv")

    try:
        idle, full = read_report(args.idle), read_report(args.full)
        layout = same_layout(report_layouts(idle, args.idle), report_layouts(full, args.full), args.layout)
        plan = SparePlan(args.plan)
        spares = {}
        for window, path in (("idle", args.idle_instances or beside(args.idle)),
                             ("full", args.full_instances or beside(args.full))):
            rows = read_instances(path)
            listed, strangers = plan.split(row[0] for row in rows)
            if strangers:
                raise BreakdownError(f"{path} lists {len(strangers)} spare_ instances that the plan does not name, "
                                     f"such as {strangers[0]}")
            listed = set(listed)
            spares[window] = (1000.0 * sum(row[5] for row in rows if row[0] in listed), len(listed))
    except (BreakdownError, PlanError) as error:
        print(f"FAIL  block power: cannot run, {error}")
        return 1
    if layout is None:
        print(f"FAIL  block power: cannot run, the two reports do not judge one layout {args.layout or ''}")
        return 1

    failed = 0
    for window, data, limit in (("idle", idle, args.idle_limit), ("full", full, args.full_limit)):
        figures = data["figures"]
        power, macros = figures["power_mw"], figures["macro_power_mw"]
        print(f"      {window} {power:8.3f} mW, macros {macros:8.3f} mW, standard cells {power - macros:8.3f} mW")
        spare_mw, listed = spares[window]
        if listed:
            print(f"      {window} spares {1000.0 * spare_mw:8.2f} uW, {100.0 * spare_mw / power:.3f}% of the block "
                  f"({listed} of the plan's {len(plan.cells)} spares listed)")
        else:
            print(f"      {window} spares: the instances table lists none of the plan's {len(plan.cells)} spares")
        print(f"FIGURE block_{window}_mw {power:.2f}")
        verdict = "PASS" if power <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  block power {window} {power:.2f} mW (limit {limit:g} mW)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
