#!/usr/bin/env python3
# ==========================================================================
# clock_gating.py
# Share of flops behind clock gates in a netlist
# ==========================================================================

import argparse
import re
import sys

from netlist import Netlist, NetlistError
from spare_plan import PlanError, SparePlan

LIMIT_PCT = 90.0
FLOP      = re.compile(r"^(DFF|SDF)")
GATE      = re.compile(r"^ICG")
REPEATER  = re.compile(r"^(BUF|HB|INV|CKINV)")
OUTPUTS   = ("Y", "GCLK", "QN", "Q", "CON", "SN")


def main():
    parser = argparse.ArgumentParser(description="Share of flops whose clock passes a clock gate.")
    parser.add_argument("netlist")
    parser.add_argument("--plan", default="flow/spare_plan.tsv", help="spare plan, whose cells are counted apart")
    args = parser.parse_args()

    try:
        design = Netlist(args.netlist)
        plan = SparePlan(args.plan)
    except (OSError, NetlistError, PlanError) as error:
        print(f"FAIL  clock gating: cannot run, {error}")
        return 1
    spares, strangers = plan.split(name for _, name, _ in design.instances)
    if strangers:
        print(f"FAIL  clock gating: cannot run, {len(strangers)} spare_ instances that the plan does not name, "
              f"such as {strangers[0]}")
        return 1
    spares = set(spares)

    driver = {}
    for cell, name, pins in design.instances:
        for pin in OUTPUTS:
            if pins.get(pin):
                driver[pins[pin]] = (cell, name, pins)

    # Clock pin back to a port, through repeaters and assigns
    def source(net):
        for _ in range(1000):
            if net in design.assigns:
                net = design.assigns[net]
            elif net in design.inputs:
                return "port", net
            elif net in driver:
                cell, name, pins = driver[net]
                if GATE.match(cell):
                    enable = driver.get(pins.get("ENA"), ("",))[0]
                    return ("tied" if enable.startswith("TIEHI") else "gate"), name
                if not REPEATER.match(cell) or "A" not in pins:
                    return "other", name
                net = pins["A"]
            else:
                return "open", net
        return "loop", net

    # Spare flops are clocked by their cluster's tie-low cell
    flops, spare_flops = [], []
    for cell, name, pins in design.instances:
        if FLOP.match(cell):
            (spare_flops if name in spares else flops).append((name, pins.get("CLK", "")))
    ties = {name: pins.get("L") for _, name, pins in design.instances if name in spares}
    clocked_spares = [name for name, clock in spare_flops
                      if not clock or clock != ties.get(f"{plan.cells[name][0]}_tielo_0") or clock in driver]
    if not flops:
        print(f"FAIL  clock gating: cannot run, no flops in {args.netlist}")
        return 1
    kinds = {}
    strange = []
    for name, clock in flops:
        kind, where = source(clock)
        kinds[kind] = kinds.get(kind, 0) + 1
        if kind not in ("gate", "tied", "port"):
            strange.append(f"{name} ({kind} at {where})")
    if strange:
        print(f"FAIL  clock gating: cannot run, {len(strange)} clocks lead to no port or gate, such as {strange[0]}")
        return 1

    share = 100.0 * kinds.get("gate", 0) / len(flops)
    print(f"      behind a gate {kinds.get('gate', 0):7d}")
    print(f"      gate tied on  {kinds.get('tied', 0):7d}")
    print(f"      from a port   {kinds.get('port', 0):7d}")
    print(f"      spare flops   {len(spare_flops):7d}  left out of the share")
    print(f"FIGURE gated_flops_pct {share:.1f}")
    verdict = "PASS" if share >= LIMIT_PCT else "FAIL"
    print(f"{verdict}  clock gating {share:.1f}% of {len(flops)} flops in {args.netlist}, spares apart (limit {LIMIT_PCT:g}%)")
    if clocked_spares:
        print(f"FAIL  clock gating: {len(clocked_spares)} spare flops clocked other than by their tie-low cell, "
              f"such as {clocked_spares[0]}")
    return 0 if verdict == "PASS" and not clocked_spares else 1


if __name__ == "__main__":
    sys.exit(main())
