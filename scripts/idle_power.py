#!/usr/bin/env python3
# ==========================================================================
# idle_power.py
# Idle against full-load standard-cell power
# ==========================================================================

import argparse
import json
import sys

LIMIT_PCT = 15.0


def cell_power_mw(path):
    """Standard-cell power of a sign-off report.json or a report_power JSON."""
    with open(path) as report:
        data = json.load(report)
    if "figures" in data:
        figures = data["figures"]
        return figures["power_mw"] - figures["macro_power_mw"] - figures.get("pad_power_mw", 0.0)
    return 1000.0 * (data["Total"]["total"] - data["Macro"]["total"] - data["Pad"]["total"])


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power as a share of the full-load figure.")
    parser.add_argument("idle", help="power report of the idle window")
    parser.add_argument("full", help="power report of the workload window")
    args = parser.parse_args()

    try:
        idle, full = cell_power_mw(args.idle), cell_power_mw(args.full)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL  idle power: cannot run, {type(error).__name__} {error}")
        return 1
    if full <= 0.0 or idle < 0.0:
        print(f"FAIL  idle power: cannot run, {idle:.3f} mW idle and {full:.3f} mW full load")
        return 1

    share = 100.0 * idle / full
    print(f"      idle {idle:8.3f} mW  {args.idle}")
    print(f"      full {full:8.3f} mW  {args.full}")
    print(f"FIGURE idle_power_pct {share:.1f}")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict}  idle power {share:.1f}% of full load (limit {LIMIT_PCT:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
