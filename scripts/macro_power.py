#!/usr/bin/env python3
# ==========================================================================
# macro_power.py
# SRAM macro power by part, in two windows
# ==========================================================================

import argparse
import csv
import sys
import tomllib

MACRO_CELLS = ("fakeram_256x64", "fakeram7_256x32")


class MacroPowerError(Exception):
    pass


def fail(message):
    raise MacroPowerError(message)


def read_instances(path):
    """Each macro's internal (clock pin), switching and leakage power in mW."""
    macros = {}
    try:
        with open(path, newline="") as source:
            reader = csv.DictReader(source, delimiter="\t")
            needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w"}
            if not reader.fieldnames or not needed <= set(reader.fieldnames):
                fail(f"{path} lacks the columns {sorted(needed)}")
            for row in reader:
                if row["cell"] not in MACRO_CELLS:
                    continue
                macros[row["instance"]] = {
                    "cell": row["cell"],
                    "clock": 1e3 * float(row["internal_w"]),
                    "switching": 1e3 * float(row["switching_w"]),
                    "leakage": 1e3 * float(row["leakage_w"]),
                }
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if len(macros) != 16:
        fail(f"{path} holds {len(macros)} macros, not 16")
    return macros


def short_name(instance):
    return instance.replace("g_bank[", "bank ").replace("].u_bank.u_sram_", " ").replace(".u_macro", "")


def main():
    try:
        report()
    except MacroPowerError as error:
        print(f"FAIL  macro power: {error}")
        sys.exit(1)


def report():
    parser = argparse.ArgumentParser(description="SRAM macro power by part in the idle and workload windows")
    parser.add_argument("--idle", required=True, help="power/instances.tsv of the idle window")
    parser.add_argument("--full", required=True, help="power/instances.tsv of the workload window")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    args = parser.parse_args()

    try:
        with open(args.limits, "rb") as source:
            fixed = tomllib.load(source)["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"no [power] macro_mw in {args.limits}: {error}")

    windows = {"idle": read_instances(args.idle), "full": read_instances(args.full)}
    if set(windows["idle"]) != set(windows["full"]):
        fail("the two windows name different macros")

    print(f"{'macro':10s} {'clock idle':>10s} {'clock full':>10s} {'data full':>9s} {'leakage':>8s} {'fixed':>6s}")
    totals = {"idle": 0.0, "full": 0.0, "data": 0.0, "leakage": 0.0, "fixed": 0.0}
    for instance in sorted(windows["full"]):
        full = windows["full"][instance]
        idle = windows["idle"][instance]
        if full["cell"] not in fixed:
            fail(f"no fixed figure for {full['cell']}")
        added = float(fixed[full["cell"]])
        print(f"{short_name(instance):10s} {idle['clock']:10.3f} {full['clock']:10.3f} {full['switching']:9.3f}"
              f" {full['leakage']:8.3f} {added:6.2f}")
        totals["idle"] += idle["clock"]
        totals["full"] += full["clock"]
        totals["data"] += full["switching"]
        totals["leakage"] += full["leakage"]
        totals["fixed"] += added
    print(f"{'total':10s} {totals['idle']:10.3f} {totals['full']:10.3f} {totals['data']:9.3f}"
          f" {totals['leakage']:8.3f} {totals['fixed']:6.2f}")
    print(f"FIGURE macro_clock_idle_mw {totals['idle']:.3f}")
    print(f"FIGURE macro_clock_full_mw {totals['full']:.3f}")
    print(f"FIGURE macro_leakage_mw {totals['leakage']:.3f}")
    print(f"FIGURE macro_fixed_mw {totals['fixed']:.2f}")


if __name__ == "__main__":
    main()
