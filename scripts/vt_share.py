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
from spare_plan import PlanError, SparePlan

LIMIT_PCT = 28.0
FLAVOR    = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL  = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO     = re.compile(r"^fakeram")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--plan", default="flow/spare_plan.tsv", help="spare plan, whose cells are counted apart")
    args = parser.parse_args()

    try:
        design = Netlist(args.netlist)
        plan = SparePlan(args.plan)
    except (OSError, NetlistError, PlanError) as error:
        print(f"FAIL  slvt share: cannot run, {error}")
        return 1
    spares, strangers = plan.split(name for _, name, _ in design.instances)
    if strangers:
        print(f"FAIL  slvt share: cannot run, {len(strangers)} spare_ instances that the plan does not name, "
              f"such as {strangers[0]}")
        return 1
    spares = set(spares)

    # Well taps, fill and macros have no flavor
    flavors, spare_flavors, unknown = Counter(), Counter(), []
    for cell, name, _ in design.instances:
        if PHYSICAL.match(cell) or MACRO.match(cell):
            continue
        match = FLAVOR.search(cell)
        if match:
            (spare_flavors if name in spares else flavors)[match.group(1)] += 1
        else:
            unknown.append(cell)
    if unknown or not flavors:
        print(f"FAIL  slvt share: cannot run, {len(unknown)} cells of no known flavor, such as {unknown[:1]}")
        return 1

    total = sum(flavors.values())
    share = 100.0 * flavors["SL"] / total
    for flavor in ("SL", "L", "R", "SRAM"):
        print(f"      {flavor:<5} {flavors[flavor]:7d}  {100.0 * flavors[flavor] / total:5.1f}%")
    print(f"      spare {sum(spare_flavors.values()):7d}  left out of the share ("
          + ", ".join(f"{flavor} {count}" for flavor, count in sorted(spare_flavors.items())) + ")")
    print(f"FIGURE slvt_share_pct {share:.1f}")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict}  slvt share {share:.1f}% of {total} cells in {args.netlist}, spares apart (limit {LIMIT_PCT:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
