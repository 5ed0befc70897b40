#!/usr/bin/env python3
# ==========================================================================
# handoff_power.py
# Idle and full-load power of a revision, from sign-off
# ==========================================================================

import argparse
import json
import sys

FIGURES = (
    ("power_mw", "total"),
    ("macro_power_mw", "SRAM macros"),
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "flops"),
    ("combinational_power_mw", "other logic"),
    ("leakage_power_mw", "leakage"),
)


def read_report(path):
    with open(path) as handle:
        figures = json.load(handle)["figures"]
    rows = [(label, figures[key]) for key, label in FIGURES if key in figures]
    if not rows or rows[0][0] != "total":
        raise KeyError(f"no power_mw in {path}")
    cells = figures["power_mw"] - figures.get("macro_power_mw", 0.0) - figures.get("pad_power_mw", 0.0)
    rows.insert(2, ("standard cells", cells))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Power figures of a revision, copied from sign-off report.json files.")
    parser.add_argument("level")
    parser.add_argument("output")
    parser.add_argument("--idle", default="", help="sign-off report.json of the idle window")
    parser.add_argument("--full", default="", help="sign-off report.json of the workload window")
    args = parser.parse_args()

    lines = [f"Power of {args.level}, TT, from the sign-off command's power check", ""]
    status = 0
    for window, path in (("idle", args.idle), ("full load", args.full)):
        if not path:
            lines.append(f"{window:10s} missing: no sign-off power report given")
            continue
        try:
            rows = read_report(path)
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"FAIL  power: cannot read {path}, {type(error).__name__} {error}")
            status = 1
            continue
        lines.append(f"{window:10s} from {path}")
        lines.extend(f"{'':10s} {label:16s} {value:9.3f} mW" for label, value in rows)
    lines.append("")
    lines.append("The SRAM figures rest on a typical-only view and are estimates.")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
