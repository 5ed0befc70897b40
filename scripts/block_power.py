#!/usr/bin/env python3
# ==========================================================================
# block_power.py
# Whole-block power, macros included, in the idle and workload windows
# ==========================================================================

import argparse
import sys

from power_breakdown import BreakdownError, read_report, report_layouts, same_layout


def main():
    parser = argparse.ArgumentParser(description="Whole-block power of the idle and workload windows against their limits.")
    parser.add_argument("idle", help="report.json of the sign-off power run over the idle window")
    parser.add_argument("full", help="report.json of the sign-off power run over the workload window")
    parser.add_argument("--idle-limit", type=float, required=True, help="idle limit in mW")
    parser.add_argument("--full-limit", type=float, required=True, help="full-load limit in mW")
    parser.add_argument("--layout", help="the DEF that both reports must judge (needed where the full report names several)")
    args = parser.parse_args()

    try:
        idle, full = read_report(args.idle), read_report(args.full)
        layout = same_layout(report_layouts(idle, args.idle), report_layouts(full, args.full), args.layout)
    except BreakdownError as error:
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
        print(f"FIGURE block_{window}_mw {power:.2f}")
        verdict = "PASS" if power <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  block power {window} {power:.2f} mW (limit {limit:g} mW)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
