#!/usr/bin/env python3
# ==========================================================================
# start_utilization.py
# Starting utilization of the core less macro halos
# ==========================================================================

import argparse
import os
import re
import sys

from spare_plan import PlanError, SparePlan

TARGET_PCT    = 49.0
TOLERANCE_PCT = 1.0
HALO_UM       = 2.0
LEF_DIR       = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEFS          = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef"]


class ReadError(Exception):
    pass


def read_lef(paths):
    """Class and size of every cell."""
    cells, name = {}, None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    cells[name] = {"class": "", "size": None}
                elif name and words[:1] == ["CLASS"] and not cells[name]["class"]:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    return cells


def read_def(path):
    """Database units, rows and placed components."""
    with open(path) as def_file:
        text = def_file.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not components:
        raise ReadError(f"{path} has no units or components")
    dbu = float(units.group(1))
    rows = [(float(x) / dbu, float(y) / dbu, (float(x) + int(count) * float(step)) / dbu)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) \S+", text, re.M)]
    placed = []
    for statement in components.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", statement)
        placed.append((words[2], place and (float(place.group(1)) / dbu, float(place.group(2)) / dbu, place.group(3)),
                       words[1].replace("\\", "")))
    if len(placed) != int(components.group(1)):
        raise ReadError(f"{path}: {len(placed)} components read of {components.group(1)}")
    return rows, placed


def union_area(boxes):
    """Area of a union of rectangles, by coordinate compression."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] < right and left < box[2] and box[1] < top and bottom < box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def main():
    parser = argparse.ArgumentParser(description="Cell area of the scan-inserted netlist over the core less macros and halos.")
    parser.add_argument("placed", help="placed DEF, for the core and the macros")
    parser.add_argument("--cells", required=True, help="DEF of the scan-inserted netlist, for the cell area")
    parser.add_argument("--target", type=float, default=TARGET_PCT, help="planned share in percent (final revision 53)")
    parser.add_argument("--lef-dir", default=LEF_DIR)
    parser.add_argument("--plan", default="flow/spare_plan.tsv", help="spare plan, whose cells are counted apart")
    args = parser.parse_args()

    try:
        cells = read_lef([os.path.join(args.lef_dir, name) for name in LEFS])
        rows, placed = read_def(args.placed)
        _, netlist = read_def(args.cells)
        plan = SparePlan(args.plan)
        unknown = sorted({master for master, _, _ in placed + netlist if not (cells.get(master) or {}).get("size")})
        if unknown or not rows:
            raise ReadError(f"no rows, or no LEF size for {unknown[:3]}")
    except (OSError, ReadError, PlanError) as error:
        print(f"FAIL  start utilization: cannot run, {error}")
        return 1

    # Core: the rows' extent
    height = cells[next(master for master, _, _ in placed if cells[master]["class"].startswith("CORE"))]["size"][1]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + height)

    keep_outs = []
    for master, place, _ in placed:
        if not cells[master]["class"].startswith("BLOCK"):
            continue
        if not place:
            print(f"FAIL  start utilization: cannot run, a {master} is not placed")
            return 1
        width, depth = cells[master]["size"]
        if place[2] in ("E", "W", "FE", "FW"):
            width, depth = depth, width
        keep_outs.append((max(core[0], place[0] - HALO_UM), max(core[1], place[1] - HALO_UM),
                          min(core[2], place[0] + width + HALO_UM), min(core[3], place[1] + depth + HALO_UM)))
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(keep_outs)

    # The spares go in at placement, so the scan-inserted netlist has none
    netlist_spares, netlist_strangers = plan.split(name for _, _, name in netlist)
    spares, strangers = plan.split(name for _, _, name in placed)
    if netlist_spares or netlist_strangers or strangers:
        print(f"FAIL  start utilization: cannot run, {len(netlist_spares) + len(netlist_strangers)} spares in {args.cells}, "
              f"{len(strangers)} spare_ instances that the plan does not name in {args.placed}")
        return 1
    spares = set(spares)

    # Logic cells only: taps, end caps and fill are added by the floorplan
    def area(components, keep=lambda name: True):
        return sum(cells[master]["size"][0] * cells[master]["size"][1] for master, _, name in components
                   if cells[master]["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW") and keep(name))

    area_start = area(netlist)
    placed_design = area(placed, lambda name: name not in spares)
    placed_spares = area(placed, lambda name: name in spares)
    share = 100.0 * area_start / free
    print(f"      core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {len(keep_outs)} macros, {free:.0f} um2 free")
    print(f"      cells {area_start:.0f} um2 in {args.cells}")
    print(f"      placed {placed_design:.0f} um2 without spares, {100.0 * placed_design / free:.1f}%, in {args.placed}")
    print(f"      placed {placed_design + placed_spares:.0f} um2 with {len(spares)} spares, "
          f"{100.0 * (placed_design + placed_spares) / free:.1f}%")
    print(f"FIGURE placed_utilization_pct {100.0 * (placed_design + placed_spares) / free:.1f}")
    print(f"FIGURE start_utilization_pct {share:.1f}")
    verdict = "PASS" if abs(share - args.target) <= TOLERANCE_PCT else "FAIL"
    print(f"{verdict}  start utilization {share:.1f}% (target {args.target:g} +- {TOLERANCE_PCT:g})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
