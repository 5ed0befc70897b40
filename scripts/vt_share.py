#!/usr/bin/env python3
# ==========================================================================
# vt_share.py
# SLVT share of the standard cells in a netlist
# ==========================================================================

import argparse
import re
import sys
from collections import Counter

from netlist import Netlist, NetlistError

LIMIT_PCT = 28.0
FLAVOR    = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL  = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO     = re.compile(r"^fakeram")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist.")
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        design = Netlist(args.netlist)
    except (OSError, NetlistError) as error:
        print(f"FAIL  slvt share: cannot run, {error}")
        return 1

    # Well taps, fill and macros have no flavor
    flavors, unknown = Counter(), []
    for cell, name, _ in design.instances:
        if PHYSICAL.match(cell) or MACRO.match(cell):
            continue
        match = FLAVOR.search(cell)
        if match:
            flavors[match.group(1)] += 1
        else:
            unknown.append(cell)
    if unknown or not flavors:
        print(f"FAIL  slvt share: cannot run, {len(unknown)} cells of no known flavor, such as {unknown[:1]}")
        return 1

    total = sum(flavors.values())
    share = 100.0 * flavors["SL"] / total
    for flavor in ("SL", "L", "R", "SRAM"):
        print(f"      {flavor:<5} {flavors[flavor]:7d}  {100.0 * flavors[flavor] / total:5.1f}%")
    print(f"FIGURE slvt_share_pct {share:.1f}")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict}  slvt share {share:.1f}% of {total} cells in {args.netlist} (limit {LIMIT_PCT:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
