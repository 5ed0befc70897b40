#!/usr/bin/env python3
# ==========================================================================
# idle_power.py
# Idle against full-load standard-cell power
# ==========================================================================

import argparse
import os
import sys

from power_breakdown import (AGREEMENT, BreakdownError, read_instances, read_lef, read_report, report_layouts, same_layout,
                             standard_cell_mw)
from spare_plan import PlanError, SparePlan

LIMIT_PCT = 15.0


def spare_power(rows, plan, path):
    """Power in mW of the planned spares in a table, and how many it lists."""
    spares, strangers = plan.split(row[0] for row in rows)
    if strangers:
        raise BreakdownError(f"{path} lists {len(strangers)} spare_ instances that the plan does not name, "
                             f"such as {strangers[0]}")
    spares = set(spares)
    return 1000.0 * sum(row[5] for row in rows if row[0] in spares), len(spares)


def run_power(report, instances, cells, plan):
    """Standard-cell power of one sign-off run, its window, its layout and its spares."""
    data = read_report(report)
    figures = data["figures"]
    table_mw = 0.0
    rows = read_instances(instances)
    for instance, cell, internal, switching, leakage, total in rows:
        if cell not in cells:
            raise BreakdownError(f"cell {cell} of {instance} is in no LEF")
        if cells[cell]["class"] != "BLOCK":
            table_mw += 1000.0 * total
    power_mw = standard_cell_mw(figures)
    if abs(table_mw - power_mw) > AGREEMENT * max(power_mw, 1e-9):
        raise BreakdownError(f"{instances} adds up to {table_mw:.3f} mW of standard cells, {report} gives {power_mw:.3f}")

    layouts = report_layouts(data, report)
    if not isinstance(figures.get("workload_ns"), (int, float)):
        raise BreakdownError(f"{report} has no figure workload_ns")
    return power_mw, figures["workload_ns"], layouts, spare_power(rows, plan, instances)


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power as a share of the full-load figure.")
    parser.add_argument("idle", help="report.json of the sign-off power run over the idle window")
    parser.add_argument("full", help="report.json of the sign-off power run over the workload window")
    parser.add_argument("--idle-instances", help="its power/instances.tsv (default: beside the report)")
    parser.add_argument("--full-instances", help="its power/instances.tsv (default: beside the report)")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros, once a file")
    parser.add_argument("--layout", help="the DEF that both reports must judge (needed where the full report names several)")
    parser.add_argument("--plan", default="flow/spare_plan.tsv", help="spare plan, whose cells' power is given apart")
    args = parser.parse_args()

    def beside(report):
        return os.path.join(os.path.dirname(report), "power", "instances.tsv")

    try:
        cells = read_lef(args.lef)
        plan = SparePlan(args.plan)
        idle, idle_ns, idle_layout, idle_spares = run_power(args.idle, args.idle_instances or beside(args.idle), cells, plan)
        full, full_ns, full_layout, full_spares = run_power(args.full, args.full_instances or beside(args.full), cells, plan)
    except (BreakdownError, PlanError) as error:
        print(f"FAIL  idle power: cannot run, {error}")
        return 1
    if same_layout(idle_layout, full_layout, args.layout) is None:
        print(f"FAIL  idle power: cannot run, the two reports do not judge one layout {args.layout or ''}")
        return 1
    if full <= 0.0:
        print(f"FAIL  idle power: cannot run, {full:.3f} mW at full load")
        return 1

    share = 100.0 * idle / full
    print(f"      idle {idle:8.3f} mW over {idle_ns:8.0f} ns  {args.idle}")
    print(f"      full {full:8.3f} mW over {full_ns:8.0f} ns  {args.full}")
    for window, (spare_mw, listed), power in (("idle", idle_spares, idle), ("full", full_spares, full)):
        if listed:
            print(f"      {window} spares {1000.0 * spare_mw:8.2f} uW, {100.0 * spare_mw / power:.3f}% of the standard cells "
                  f"({listed} of the plan's {len(plan.cells)} spares listed)")
        else:
            print(f"      {window} spares: the instances table lists none of the plan's {len(plan.cells)} spares")
    print(f"FIGURE idle_power_pct {share:.1f}")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict}  idle power {share:.1f}% of full load (limit {LIMIT_PCT:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
