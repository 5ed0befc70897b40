#!/usr/bin/env python3
# ==========================================================================
# spare_census.py
# Spare clusters of a routed layout against the plan
# ==========================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from spare_plan import PlanError, SparePlan

PHYSICAL = ("CORE WELLTAP", "CORE SPACER")
HEADERS  = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
            "GCELLGRID", "PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
            "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "FILLS", "STYLES", "END")
SKIPPED  = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "PINS", "BLOCKAGES",
            "SPECIALNETS", "FILLS", "STYLES")
PLACE    = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)|\+ UNPLACED")


class CensusError(Exception):
    pass


# --------------------------------------------------------------------------
# LEF and DEF reading
# --------------------------------------------------------------------------

def read_lef(paths):
    """Class, size and signal pin directions of every cell."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CensusError(f"no LEF {path}")
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = cells[words[1]] = {"class": "", "size": None, "pins": {}}
                    name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1].rstrip(";")
                elif pin and words[0] == "USE":
                    macro["pins"][pin]["use"] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        macro = pin = None
    return cells


def read_def(path):
    """Units, placed components and net connections of a DEF; every line must be understood."""
    if not os.path.isfile(path):
        raise CensusError(f"no layout {path}")
    units, components, nets = None, {}, {}
    expected = {}
    section = None
    statement, skipping = [], False
    with open(path) as layout:
        for number, line in enumerate(layout, start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] not in HEADERS:
                    raise CensusError(f"{path} line {number} cannot be read: {line.strip()[:60]}")
                if words[0] == "UNITS":
                    units = float(words[3])
                if words[0] in ("COMPONENTS", "NETS"):
                    expected[words[0]] = int(words[1])
                if words[0] in SKIPPED + ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section in SKIPPED:
                continue

            # Net wiring after the first option is passed over
            if skipping:
                if ";" in words:
                    if words[-1] != ";" or words.count(";") > 1:
                        raise CensusError(f"{path} line {number} cannot be read: {line.strip()[:60]}")
                    skipping = False
                    statement = []
                continue
            if section == "NETS" and "+" in words:
                cut = words.index("+")
                statement.extend(words[:cut])
                end = ";" in words[cut:]
                if end and words[-1] != ";":
                    raise CensusError(f"{path} line {number} cannot be read: {line.strip()[:60]}")
                add_net(path, number, statement, nets)
                skipping = not end
                statement = [] if end else statement
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "NETS":
                add_net(path, number, statement[:-1], nets)
            else:
                add_component(path, number, statement, components)
            statement = []

    if section is not None or statement or skipping:
        raise CensusError(f"{path} ends inside its {section} section")
    if units is None or "COMPONENTS" not in expected or "NETS" not in expected:
        raise CensusError(f"{path} has no UNITS, COMPONENTS or NETS")
    if len(components) != expected["COMPONENTS"] or len(nets) != expected["NETS"]:
        raise CensusError(f"{path}: {len(components)} of {expected['COMPONENTS']} components and "
                          f"{len(nets)} of {expected['NETS']} nets read")
    for net, members in nets.items():
        for instance, pin in members:
            if instance != "PIN" and instance not in components:
                raise CensusError(f"{path}: net {net} holds {instance}/{pin}, which is no component")
    for component in components.values():
        if component["place"]:
            component["place"] = (component["place"][0] / units, component["place"][1] / units, component["place"][2])
    return components, nets


def add_component(path, number, words, components):
    placement = PLACE.search(" ".join(words))
    if words[0] != "-" or len(words) < 4 or not placement:
        raise CensusError(f"{path} line {number}: component cannot be read: {' '.join(words[:6])}")
    name = words[1].replace("\\", "")
    if name in components:
        raise CensusError(f"{path} line {number}: component {name} twice")
    place = None
    if placement.group(1):
        place = (float(placement.group(2)), float(placement.group(3)), placement.group(4))
    components[name] = {"master": words[2], "place": place}


def add_net(path, number, words, nets):
    if len(words) < 2 or words[0] != "-":
        raise CensusError(f"{path} line {number}: net cannot be read: {' '.join(words[:6])}")
    members = []
    rest = words[2:]
    if len(rest) % 4 or any(rest[i] != "(" or rest[i + 3] != ")" for i in range(0, len(rest), 4)):
        raise CensusError(f"{path} line {number}: connections of net {words[1]} cannot be read")
    for i in range(0, len(rest), 4):
        members.append((rest[i + 1].replace("\\", ""), rest[i + 2]))
    name = words[1].replace("\\", "")
    if name in nets:
        raise CensusError(f"{path} line {number}: net {name} twice")
    nets[name] = members


# --------------------------------------------------------------------------
# Census
# --------------------------------------------------------------------------

def nearest(points, targets, step=5.0):
    """Manhattan distance from each point to its nearest target, by rings of buckets."""
    buckets = defaultdict(list)
    for x, y in targets:
        buckets[(int(x // step), int(y // step))].append((x, y))
    reach = max(max(abs(i), abs(j)) for i, j in buckets) + 2
    distances = []
    for x, y in points:
        column, row = int(x // step), int(y // step)
        best = float("inf")
        for ring in range(reach + max(abs(column), abs(row)) + 1):
            for i in range(column - ring, column + ring + 1):
                for j in ((row - ring, row + ring) if abs(i - column) < ring else range(row - ring, row + ring + 1)):
                    for target_x, target_y in buckets.get((i, j), ()):
                        best = min(best, abs(target_x - x) + abs(target_y - y))
            # Targets beyond this ring are at least its width away
            if best <= ring * step:
                break
        distances.append(best)
    return distances


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {detail}")
        self.failed += not passed


def centre(component, cells):
    x, y, orient = component["place"]
    width, height = cells[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def main():
    parser = argparse.ArgumentParser(description="Hold the spare clusters of a routed layout to the plan.")
    parser.add_argument("layout", help="routed DEF of the level")
    parser.add_argument("--plan", default="flow/spare_plan.tsv")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros, once a file")
    parser.add_argument("--table", help="TSV of the clusters for the run record")
    args = parser.parse_args()

    try:
        plan = SparePlan(args.plan)
        cells = read_lef(args.lef)
        components, nets = read_def(args.layout)
    except (PlanError, CensusError) as error:
        print(f"FAIL  spare census: cannot run, {error}")
        return 1
    unknown = sorted({component["master"] for component in components.values()
                      if not (cells.get(component["master"]) or {}).get("size")})
    unplaced = [name for name, component in components.items() if not component["place"]]
    if unknown or unplaced:
        print(f"FAIL  spare census: cannot run, {len(unknown)} cells in no LEF {unknown[:2]}, "
              f"{len(unplaced)} components unplaced {unplaced[:2]}")
        return 1

    report = Report()
    spares, strangers = plan.split(components)
    spares = set(spares)
    print(f"      plan {args.plan}: {len(plan.sites)} clusters of {sum(count for _, _, count in plan.mix)} cells")
    if not spares:
        print(f"FAIL  spare census: cannot run, no cluster of the plan in {args.layout}")
        return 1

    # Counts by cluster and function
    wrong_master = sorted(name for name in spares if components[name]["master"] != plan.cells[name][2])
    found = defaultdict(Counter)
    for name in spares:
        cluster, function, _ = plan.cells[name]
        found[cluster][function] += 1
    missing = [name for name in plan.cells if name not in spares]
    short = sorted({plan.cells[name][0] for name in missing})
    report.item("clusters", not short, f"{len(plan.sites) - len(short)} of {len(plan.sites)} planned clusters whole"
                + (f", {len(short)} short such as {short[0]} ({len(missing)} cells missing, first {missing[0]})" if short else ""))
    report.item("masters", not wrong_master, f"{len(wrong_master)} spares of another master than planned"
                + (f", such as {wrong_master[0]} ({components[wrong_master[0]]['master']})" if wrong_master else ""))
    report.item("unplanned", not strangers, f"{len(strangers)} spare_ instances the plan does not name"
                + (f", such as {sorted(strangers)[0]}" if strangers else ""))

    print(f"      {'function':<10} {'cell':<22} {'per cluster':>11} {'placed':>7} {'planned':>8}")
    by_function = Counter(plan.cells[name][1] for name in spares)
    for function, master, count in plan.mix:
        print(f"      {function:<10} {master:<22} {count:>11} {by_function[function]:>7} {count * len(plan.sites):>8}")

    def area(names):
        return sum(cells[components[name]["master"]]["size"][0] * cells[components[name]["master"]]["size"][1]
                   for name in names)

    standard = [name for name, component in components.items()
                if cells[component["master"]]["class"].startswith("CORE") and cells[component["master"]]["class"] not in PHYSICAL]
    ties = [name for name in spares if cells[components[name]["master"]]["class"] in ("CORE TIELOW", "CORE TIEHIGH")]
    spare_area, standard_area = area(spares), area(standard)
    print(f"      spares {len(spares)} cells ({len(spares) - len(ties)} functional, {len(ties)} tie), {spare_area:.2f} um2")
    print(f"      share  {100.0 * len(spares) / len(standard):.2f}% of {len(standard)} standard cells, "
          f"{100.0 * spare_area / standard_area:.2f}% of {standard_area:.0f} um2 (fill, taps and macros left out)")
    print(f"FIGURE spare_cells {len(spares)}")
    print(f"FIGURE spare_area_um2 {spare_area:.2f}")
    print(f"FIGURE spare_area_pct {100.0 * spare_area / standard_area:.2f}")

    # Offsets from the sites
    limit = plan.radius
    offsets, table = {}, []
    members = defaultdict(list)
    for name in spares:
        members[plan.cells[name][0]].append(name)
    for cluster, (region, x, y) in plan.sites.items():
        worst = max((abs(centre(components[name], cells)[0] - x) + abs(centre(components[name], cells)[1] - y), name)
                    for name in members[cluster]) if members[cluster] else (float("nan"), "")
        offsets[cluster] = worst
        table.append((cluster, region, x, y, len(members[cluster]), worst[0]))
    far = max((offset for offset in offsets.values() if offset[0] == offset[0]), default=(0.0, ""))
    report.item("near sites", far[0] <= limit, f"largest offset {far[0]:.2f} um, {far[1]} (bound {limit:.2f} um)")

    # Connections
    pins_of = defaultdict(dict)
    for net, net_members in nets.items():
        for instance, pin in net_members:
            if instance in spares:
                pins_of[instance][pin] = net

    def direction(member):
        instance, pin = member
        if instance == "PIN":
            return "PORT"
        return cells[components[instance]["master"]]["pins"].get(pin, {}).get("direction", "INPUT")

    bad_inputs, bad_outputs, shared = [], [], []
    for name in sorted(spares):
        cluster = plan.cells[name][0]
        low = (f"{cluster}_tielo_0", "L")
        for pin, info in cells[components[name]["master"]]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pins_of[name].get(pin)
            held = nets.get(net, [])
            logic_on_net = [member for member in held if member[0] not in spares]
            if logic_on_net:
                shared.append(f"{name}/{pin} on {net} with {logic_on_net[0][0]}/{logic_on_net[0][1]}")
            if info["direction"] == "OUTPUT":
                if (name, pin) != low and len(held) > 1:
                    bad_outputs.append(f"{name}/{pin} drives {net}")
                continue
            drivers = [member for member in held if direction(member) != "INPUT"]
            foreign = [member for member in held if member != low
                       and (member[0] not in spares or plan.cells[member[0]][0] != cluster or direction(member) != "INPUT")]
            if net is None:
                bad_inputs.append(f"{name}/{pin} is on no net")
            elif drivers != [low] or net != f"{cluster}_low":
                bad_inputs.append(f"{name}/{pin} on {net}, not on {cluster}_low driven by its tie-low cell")
            elif foreign:
                bad_inputs.append(f"{name}/{pin} on {net} with {foreign[0][0]}/{foreign[0][1]}")
    report.item("inputs tied", not bad_inputs, f"{len(bad_inputs)} spare inputs off their cluster's tie-low net"
                + (f", such as {bad_inputs[0]}" if bad_inputs else ""))
    report.item("outputs open", not bad_outputs, f"{len(bad_outputs)} spare outputs connected"
                + (f", such as {bad_outputs[0]}" if bad_outputs else " (tie-low outputs on their own cluster's net)"))
    report.item("apart from logic", not shared, f"{len(shared)} spare pins on a net with logic or a port"
                + (f", such as {shared[0]}" if shared else ", so none on a scan chain or a clock net"))

    # Distance from every logic cell to the nearest spare of each function
    logic = [name for name in standard if name not in spares]
    points = [centre(components[name], cells) for name in logic]
    worst_all = []
    print(f"      {'function':<10} {'worst um':>9} {'beyond':>7}  cell")
    for function, _, _ in plan.mix:
        targets = [centre(components[name], cells) for name in spares if plan.cells[name][1] == function]
        if not targets:
            worst_all.append((float("inf"), function, "no spare placed"))
            continue
        distances = nearest(points, targets)
        index = max(range(len(distances)), key=distances.__getitem__)
        beyond = sum(distance > plan.bound for distance in distances)
        print(f"      {function:<10} {distances[index]:9.2f} {beyond:7d}  {logic[index]}")
        worst_all.append((distances[index], function, logic[index]))
    worst = max(worst_all)
    report.item("distance", worst[0] <= plan.bound, f"{len(logic)} logic cells, worst {worst[0]:.2f} um to a {worst[1]} "
                f"spare from {worst[2]} (bound {plan.bound:g} um)")
    print(f"FIGURE spare_distance_um {worst[0]:.2f}")

    if args.table:
        with open(args.table, "w") as output:
            output.write("cluster\tregion\tx_um\ty_um\tcells\tmax_offset_um\n")
            for cluster, region, x, y, count, offset in table:
                output.write(f"{cluster}\t{region}\t{x:g}\t{y:g}\t{count}\t{offset:.2f}\n")
        print(f"      table {args.table}")

    print(f"{'FAIL' if report.failed else 'PASS'}  spare census of {args.layout}: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
