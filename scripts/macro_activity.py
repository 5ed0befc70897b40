#!/usr/bin/env python3
# ==========================================================================
# macro_activity.py
# SRAM macro clock, enable, read and write activity in two windows
# ==========================================================================
#
# Reads the pin activity that the sign-off power analysis simulated on the
# routed netlist over each window (activity/activity.tcl beside its
# report.json). Each macro's clock share is the share of the root clock's
# edges that reach its clock pin, its enable, write and read shares the
# share of cycles with its chip enable high, with its write enable high, and
# with the first but not the second. The RTL raises a write enable only with
# its chip enable (Specification, Section 14.3). Two rules of that section
# are checked: a gate passes an edge in every cycle that its macro is
# enabled, and no edge in idle.

import argparse
import re
import sys

LINE = re.compile(r'^set "::so::activity\((?P<name>[^)]*)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')
MACRO_PIN = re.compile(r"^(?P<macro>.*)\.u_macro\.(?P<pin>clk|ce_in|we_in)$")
# The analysis's own loop that applies the activity ends the file.
TRAILER = "foreach {objects setter} "
ROOT_CLOCK = "clk"
MACROS = 16
# Window ends may cut a cycle; a share may lag its enable by this much.
TOLERANCE = 0.001


class ActivityError(Exception):
    pass


def read_activity(path):
    """The root clock's edge rate and each macro's pin rates and duties."""
    root, macros = None, {}
    try:
        with open(path) as source:
            for number, line in enumerate(source, start=1):
                line = line.rstrip("\n")
                if not line:
                    continue
                if line.startswith(TRAILER):
                    break
                match = LINE.match(line)
                if not match:
                    raise ActivityError(f"{path}:{number} is not an activity line: {line[:80]}")
                name = match["name"].replace("\\[", "[").replace("\\]", "]")
                rate, duty = float(match["rate"]), float(match["duty"])
                if name == ROOT_CLOCK:
                    root = rate
                    continue
                pin = MACRO_PIN.match(name)
                if pin:
                    macros.setdefault(pin["macro"], {})[pin["pin"]] = (rate, duty)
    except (OSError, ValueError) as error:
        raise ActivityError(f"cannot read {path}: {error}")
    if not root:
        raise ActivityError(f"{path} gives the root clock {ROOT_CLOCK} no edges")
    if len(macros) != MACROS:
        raise ActivityError(f"{path} names {len(macros)} macros, not {MACROS}")
    shares = {}
    for macro, pins in macros.items():
        missing = {"clk", "ce_in", "we_in"} - set(pins)
        if missing:
            raise ActivityError(f"{path} has no {', '.join(sorted(missing))} of {macro}")
        enable, write = pins["ce_in"][1], pins["we_in"][1]
        shares[macro] = {"clock": pins["clk"][0] / root, "enable": enable, "write": write, "read": enable - write}
    return shares


def short_name(macro):
    return macro.replace("g_bank[", "bank ").replace("].u_bank.u_sram_", " ")


def main():
    parser = argparse.ArgumentParser(description="SRAM macro activity in the idle and workload windows")
    parser.add_argument("--idle", required=True, help="activity/activity.tcl of the idle window's sign-off power run")
    parser.add_argument("--full", required=True, help="activity/activity.tcl of the workload window's sign-off power run")
    parser.add_argument("--table", help="write the shares as a tab-separated table here")
    args = parser.parse_args()

    try:
        windows = {"idle": read_activity(args.idle), "full": read_activity(args.full)}
    except ActivityError as error:
        print(f"FAIL  macro activity: cannot run, {error}")
        return 1
    if set(windows["idle"]) != set(windows["full"]):
        print("FAIL  macro activity: cannot run, the two windows name different macros")
        return 1

    columns = ("clock", "enable", "read", "write")
    header = ["macro"] + [f"{column}_{window}_pct" for window in windows for column in columns]
    rows, misses = [], []
    for macro in sorted(windows["full"]):
        row = [short_name(macro)]
        for window, shares in windows.items():
            share = shares[macro]
            row += [f"{100.0 * share[column]:.2f}" for column in columns]
            if share["clock"] < share["enable"] - TOLERANCE:
                misses.append(f"{short_name(macro)} passes {100 * share['clock']:.2f}% of edges in {window},"
                              f" enabled in {100 * share['enable']:.2f}% of cycles")
            if window == "idle" and share["clock"] > 0.0:
                misses.append(f"{short_name(macro)} passes {100 * share['clock']:.2f}% of edges in idle")
        rows.append(row)

    print(" ".join(f"{column:>16s}" for column in header))
    for row in rows:
        print(" ".join(f"{value:>16s}" for value in row))
    if args.table:
        with open(args.table, "w") as target:
            for row in [header] + rows:
                target.write("\t".join(row) + "\n")
    for window, shares in windows.items():
        clock = sum(share["clock"] for share in shares.values()) / len(shares)
        print(f"FIGURE macro_clock_{window}_pct {100.0 * clock:.2f}")
    for miss in misses:
        print(f"      {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"{verdict}  macro activity: {len(misses)} misses of the gate rules over {len(rows)} macros")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
