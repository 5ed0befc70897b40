#!/usr/bin/env python3
# ==========================================================================
# scan_flops.py
# Scan flops of a netlist against the chain lengths
# ==========================================================================

import argparse
import re
import sys

from netlist import Netlist, NetlistError
from spare_plan import PlanError, SparePlan

SCAN_FLOP = re.compile(r"^SDFH")


def read_chains(path):
    """Chain number to its length, from the stitcher's report."""
    lengths = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or lines[0].split()[:2] != ["chain", "flops"]:
        raise ValueError(f"{path} has no chain table")
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if len(words) < 2 or not words[0].isdigit() or not words[1].isdigit() or int(words[0]) in lengths:
            raise ValueError(f"{path}: cannot read '{line[:60]}'")
        lengths[int(words[0])] = int(words[1])
    if not lengths:
        raise ValueError(f"{path} lists no chain")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Every scan flop but the spares on a chain of the reported lengths.")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain table of the scan stitching")
    parser.add_argument("--plan", default="flow/spare_plan.tsv", help="spare plan, whose flops stay off the chains")
    args = parser.parse_args()

    try:
        design = Netlist(args.netlist)
        lengths = read_chains(args.chains)
        plan = SparePlan(args.plan)
    except (OSError, ValueError, NetlistError, PlanError) as error:
        print(f"FAIL  scan flops: cannot run, {error}")
        return 1
    spares, strangers = plan.split(name for _, name, _ in design.instances)
    if strangers:
        print(f"FAIL  scan flops: cannot run, {len(strangers)} spare_ instances that the plan does not name, "
              f"such as {strangers[0]}")
        return 1
    spares = set(spares)

    # A spare flop's scan input stays on its cluster's tie-low net
    flops, spare_flops, chained_spares = 0, 0, []
    for cell, name, pins in design.instances:
        if not SCAN_FLOP.match(cell):
            continue
        if name in spares:
            spare_flops += 1
            if pins.get("SI") != f"{plan.cells[name][0]}_low":
                chained_spares.append(name)
        else:
            flops += 1

    chained = sum(lengths.values())
    print(f"      {flops} scan flops, {chained} on {len(lengths)} chains, {spare_flops} spare flops left out")
    if chained_spares:
        print(f"FAIL  scan flops: {len(chained_spares)} spare flops with their scan input off the tie-low net, "
              f"such as {chained_spares[0]}")
        return 1
    verdict = "PASS" if flops == chained and flops else "FAIL"
    print(f"{verdict}  scan flops: {flops} in {args.netlist}, {chained} on the chains of {args.chains}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
