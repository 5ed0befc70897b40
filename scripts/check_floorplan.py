#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py
# Floorplan, pin, layer and scan targets of a placed layout
# ==========================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

from spare_plan import PlanError, SparePlan

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

UTILIZATION = 0.49
UTILIZATION_TOLERANCE = 0.01
ASPECT = 2.0
ASPECT_TOLERANCE = 0.005
HALO = 2.0
CHANNEL = 8.0
CHANNEL_TOLERANCE = 0.5
ROW_GAP = 2.16
CENTRE_TOLERANCE = 2.0
STRAP_SHIFT = 1.0
TOP_LAYER = 7
CHAINS = 16
MACROS = {"fakeram_256x64": 12, "fakeram7_256x32": 4}
UNROTATED = {"N", "FN"}
PIN_RULES = [
    (re.compile(r"(iss|res)\d_"), "north", {"M5", "M7"}),
    (re.compile(r"(req_|rsp_|clk$|rst_n$)"), "south", {"M5", "M7"}),
    (re.compile(r"(ring_|scan_)"), "west", {"M4", "M6"}),
]
REPEATERS = re.compile(r"^(BUF|HB|INV)")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFFHQN")


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


# --------------------------------------------------------------------------
# LEF and DEF reading
# --------------------------------------------------------------------------

def read_lef(paths):
    """Size, class and pin directions of each cell; site height."""
    cells, site_height = {}, None
    for path in paths:
        cell, pin, site = None, None, None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and cell is None:
                    site = words[1]
                elif words[0] == "MACRO":
                    cell = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                    cells[words[1]] = cell
                elif cell is None and site and words[0] == "SIZE":
                    site_height = float(words[3])
                elif cell is not None and words[0] == "CLASS" and pin is None:
                    cell["class"] = " ".join(words[1:]).rstrip(" ;")
                elif cell is not None and words[0] == "SIZE":
                    cell["size"] = (float(words[1]), float(words[3]))
                elif cell is not None and words[0] == "PIN":
                    pin = words[1]
                elif cell is not None and pin and words[0] == "DIRECTION":
                    cell["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif cell and words[1] == cell["name"]:
                        cell = None
                    elif site and words[1] == site:
                        site = None
    return cells, site_height


def statements(text):
    """The ';'-ended statements of one DEF section."""
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    design = {"path": path}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = [float(value) / dbu for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in match.groups())
        rows.append((x / dbu, y / dbu, (x + count_x * step_x) / dbu, y / dbu))
    design["rows"] = rows

    components = {}
    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu, words[index + 5])
        components[name] = {"master": master, "place": place}
    design["components"] = components

    pins = {}
    for words in statements(section(text, "PINS")):
        if words[0] != "-":
            continue
        pin = {"layer": None, "place": None, "special": "SPECIAL" in words, "direction": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            if word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            if word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu)
        pins[unescape(words[1])] = pin
    design["pins"] = pins

    nets = {}
    for words in statements(section(text, "NETS")):
        if words[0] != "-":
            continue
        members, layers = [], set()
        index = 2
        while index < len(words):
            if words[index] == "(" and words[index + 2] != ")":
                members.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
                continue
            if words[index] in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                layers.add(words[index + 1])
            index += 1
        nets[unescape(words[1])] = members
        design.setdefault("net_layers", set()).update(layers)
    design["nets"] = nets

    special = set(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d+|Pad)", section(text, "SPECIALNETS")))
    design["special_layers"] = special
    design["blockages"] = [
        [float(value) / dbu for value in match.groups()]
        for match in re.finditer(r"PLACEMENT \+ SOFT RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section(text, "BLOCKAGES"))
    ]
    return design


# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------

def cell_box(component, cells):
    x, y, orient = component["place"]
    width, height = cells[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def union_area(boxes):
    """Area of a union of rectangles, by coordinate compression."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle_x, middle_y = (left + right) / 2, (bottom + top) / 2
            if any(box[0] <= middle_x <= box[2] and box[1] <= middle_y <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def core_box(design, site_height):
    rows = design["rows"]
    if not rows:
        return design["die"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows) + site_height)


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        self.failed += not passed


def macros_of(design, cells):
    return {name: component for name, component in design["components"].items()
            if cells.get(component["master"], {}).get("class", "").startswith("BLOCK")}


def check_outline(report, design):
    left, bottom, right, top = design["die"]
    aspect = (right - left) / (top - bottom)
    report.item("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                f"{right - left:.2f} x {top - bottom:.2f} um, {aspect:.3f}:1 (target {ASPECT:g}:1)")


def check_utilization(report, design, cells, site_height, planned):
    core = core_box(design, site_height)
    macros = macros_of(design, cells)
    blocked = []
    for component in macros.values():
        box = cell_box(component, cells)
        blocked.append((max(core[0], box[0] - HALO), max(core[1], box[1] - HALO),
                        min(core[2], box[2] + HALO), min(core[3], box[3] + HALO)))
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked)
    area = 0.0
    for component in design["components"].values():
        cell = cells[component["master"]]
        if cell["class"].startswith("CORE") and "WELLTAP" not in cell["class"]:
            area += cell["size"][0] * cell["size"][1]
    utilization = area / free
    report.item("utilization", abs(utilization - planned) <= UTILIZATION_TOLERANCE,
                f"{100 * utilization:.1f}% of {free:.0f} um2 in {os.path.basename(design['path'])}"
                f" (target {100 * planned:g} +- {100 * UTILIZATION_TOLERANCE:g})")


def check_macros(report, design, cells, site_height):
    core = core_box(design, site_height)
    macros = macros_of(design, cells)
    counts = defaultdict(int)
    for component in macros.values():
        counts[component["master"]] += 1
    report.item("macro count", dict(counts) == MACROS, ", ".join(f"{count} {name}" for name, count in sorted(counts.items())))

    rotated = [name for name, component in macros.items() if not component["place"] or component["place"][2] not in UNROTATED]
    report.item("macro orientation", not rotated, f"{len(rotated)} rotated or unplaced" + (f": {rotated[0]}" if rotated else ""))

    faults, rows = [], defaultdict(list)
    for name, component in macros.items():
        match = re.search(r"(\d+)\D*\.u_sram_([abcs])\.u_macro$", name)
        if not match or not component["place"]:
            faults.append(f"{name} has no bank and role")
            continue
        bank, role = int(match.group(1)), match.group(2)
        box = cell_box(component, cells)
        rows[bank].append((box, role, component["place"][2]))
    height = max((box[3] - box[1] for entries in rows.values() for box, _, _ in entries), default=0.0)
    for bank, entries in sorted(rows.items()):
        entries.sort(key=lambda entry: entry[0][0])
        west = bank < 2
        expected_y = core[1] + (bank % 2) * (height + ROW_GAP)
        if any(abs(box[1] - expected_y) > 1e-3 for box, _, _ in entries):
            faults.append(f"bank {bank} not in row {bank % 2} of its group")
        edge = entries[0][0][0] - core[0] if west else core[2] - entries[-1][0][2]
        if abs(edge) > 1e-3:
            faults.append(f"bank {bank} not flush with the {'west' if west else 'east'} edge")
        if len(entries) != 4:
            faults.append(f"bank {bank} has {len(entries)} macros")
            continue
        for first, second in (entries[0:2], entries[2:4]):
            gap = second[0][0] - first[0][2]
            if (first[2], second[2]) != ("FN", "N") or abs(gap - CHANNEL) > CHANNEL_TOLERANCE:
                faults.append(f"bank {bank} pair {first[1]}{second[1]} is not mirrored across a {CHANNEL:g} um channel")
        inner = {role for _, role, _ in (entries[2:4] if west else entries[0:2])}
        if inner != {"c", "s"}:
            faults.append(f"bank {bank} has {''.join(sorted(inner))} next to the centre column")
    report.item("macro groups", not faults, faults[0] if faults else "banks 0 and 1 west, 2 and 3 east, mirrored pairs with C and S inside")

    blockages = design["blockages"]
    top = core[1] + 2 * height + ROW_GAP
    mouths = [box for box in blockages if box[1] <= top + HALO and box[3] >= top + HALO]
    report.item("channel mouths", len(mouths) >= 4, f"{len(mouths)} soft blockages over the channels and their mouths")


def check_halos(report, design, cells):
    macros = macros_of(design, cells)
    keep_outs = [cell_box(component, cells) for component in macros.values()]
    keep_outs = [(box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO) for box in keep_outs]
    inside = []
    for name, component in design["components"].items():
        if name in macros or not component["place"]:
            continue
        box = cell_box(component, cells)
        if any(overlaps(box, keep_out) for keep_out in keep_outs):
            inside.append(name)
    report.item("macro halos", not inside, f"{len(inside)} cells within {HALO:g} um of a macro" + (f", such as {inside[0]}" if inside else ""))


def check_pins(report, design):
    left, bottom, right, top = design["die"]
    width = right - left
    faults = []
    spans = {}
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if not pin["place"]:
            faults.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        side = min((abs(y - top), "north"), (abs(y - bottom), "south"), (abs(x - left), "west"), (abs(x - right), "east"))[1]
        rule = next(((wanted, layers) for pattern, wanted, layers in PIN_RULES if pattern.match(name)), None)
        if rule is None:
            faults.append(f"{name} has no rule")
            continue
        wanted, layers = rule
        if side != wanted or pin["layer"] not in layers:
            faults.append(f"{name} on the {side} edge in {pin['layer']}")
        link = re.match(r"(?:iss|res)(\d)_", name)
        if link:
            quarter = int(link.group(1))
            spans.setdefault(quarter, []).append(x)
            if not left + quarter * width / 4 - STRAP_SHIFT <= x <= left + (quarter + 1) * width / 4 + STRAP_SHIFT:
                faults.append(f"{name} outside the quarter of coprocessor {quarter}")
        if name in ("clk", "rst_n") and abs(x - (left + width / 2)) > CENTRE_TOLERANCE:
            faults.append(f"{name} {x - left - width / 2:+.2f} um from the centre")
    for quarter in sorted(spans)[:-1]:
        if quarter + 1 in spans and max(spans[quarter]) >= min(spans[quarter + 1]):
            faults.append(f"coprocessor {quarter}'s pins reach past coprocessor {quarter + 1}'s")
    report.item("pins", not faults, f"{len(faults)} misplaced" + (f", such as {faults[0]}" if faults else f" of {len(design['pins'])}"))


def check_layers(report, design, settings, pdn):
    faults = []
    with open(settings) as text:
        for name, low, high in re.findall(r"set\s+(\w+_layers)\s+M(\d+)-M(\d+)", text.read()):
            if int(low) < 1 or int(high) > TOP_LAYER:
                faults.append(f"{name} M{low}-M{high} in {settings}")
    with open(pdn) as text:
        for layer in re.findall(r"-layers?\s+\{?\s*(M\d+)", text.read()):
            if layer_index(layer) > TOP_LAYER:
                faults.append(f"{layer} in {pdn}")
    used = design["special_layers"] | design.get("net_layers", set()) | {pin["layer"] for pin in design["pins"].values() if pin["layer"]}
    faults += [f"{layer} in the layout" for layer in sorted(used) if layer_index(layer) > TOP_LAYER]
    report.item("layers", not faults, faults[0] if faults else f"all within M1-M{TOP_LAYER}")


# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

def check_scan(report, design, cells, plan):
    components, nets = design["components"], design["nets"]
    spares, strangers = plan.split(components)
    spares = set(spares)
    report.item("spare names", not strangers, f"{len(strangers)} spare_ instances that the plan does not name"
                + (f", such as {strangers[0]}" if strangers else f", {len(spares)} planned spares"))
    plain = [name for name, component in components.items() if PLAIN_FLOP.match(component["master"])]
    flops = {name for name, component in components.items() if SCAN_FLOP.match(component["master"])}
    spare_flops = flops & spares
    flops -= spare_flops
    report.item("scan flops", not plain and bool(flops), f"{len(flops)} scan flops, {len(plain)} plain flops left, "
                f"{len(spare_flops)} spare flops apart")

    net_of = {}
    for net, members in nets.items():
        for member in members:
            net_of[member] = net
    if not any((flop, "SI") in net_of for flop in flops):
        print(f"NOTE  {'scan chains':<22} not stitched yet in {os.path.basename(design['path'])}")
        return

    def direction(instance, pin):
        if instance == "PIN":
            return "INPUT" if design["pins"].get(pin, {}).get("direction") == "OUTPUT" else "OUTPUT"
        return cells[components[instance]["master"]]["pins"].get(pin, "INPUT")

    def driver(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN" or direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def clock_root(flop):
        net, seen = net_of.get((flop, "CLK")), set()
        while net and net not in seen:
            seen.add(net)
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            inputs = [pin for pin in ("CLK", "A") if pin in cells[master]["pins"]]
            if not inputs:
                return None
            net = net_of.get((source[0], inputs[0]))
        return None

    def takes_from(flop, root, depth=4):
        front = [net_of.get((flop, "D"))]
        for _ in range(depth + 1):
            following = []
            for net in front:
                source = driver(net) if net else None
                if not source or source[0] == "PIN":
                    continue
                if SCAN_FLOP.match(components[source[0]]["master"]):
                    if clock_root(source[0]) != root:
                        return True
                    continue
                following += [net_of.get((source[0], pin)) for pin, way in cells[components[source[0]]["master"]]["pins"].items()
                              if way == "INPUT" and (source[0], pin) in net_of]
            front = following
        return False

    def scan_loads(net, seen):
        """SI pins and scan_out ports reached from a net through buffers and inverters."""
        found = []
        for instance, pin in nets.get(net, []):
            if instance == "PIN" and pin.startswith("scan_out"):
                found.append(("PIN", pin))
            elif instance != "PIN" and pin == "SI":
                found.append((instance, pin))
            elif instance != "PIN" and REPEATERS.match(components[instance]["master"]) and direction(instance, pin) == "INPUT":
                output = next((net_of.get((instance, other)) for other, way in cells[components[instance]["master"]]["pins"].items()
                               if way == "OUTPUT"), None)
                if output and output not in seen:
                    seen.add(output)
                    found += scan_loads(output, seen)
        return found

    chained, faults = set(), []
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net, members, end = port, [], None
        while net:
            loads = scan_loads(net, {net})
            outputs = [pin for instance, pin in loads if instance == "PIN"]
            following = [instance for instance, _ in loads if instance != "PIN"]
            if outputs:
                end = outputs[0]
                break
            if len(following) != 1 or following[0] in chained:
                break
            members.append(following[0])
            chained.add(following[0])
            net = net_of.get((following[0], "QN"))
        if end != f"scan_out[{chain}]" or not members:
            faults.append(f"chain {chain} does not run from {port} to scan_out[{chain}]")
            continue
        roots = {clock_root(flop) for flop in members}
        wanted = "ring_clk" if chain == 0 else "clk"
        if roots != {wanted}:
            faults.append(f"chain {chain} mixes clocks {sorted(root or '?' for root in roots)}")
        if takes_from(members[-1], wanted):
            faults.append(f"chain {chain} ends on a synchronizer's first stage, {members[-1]}")
    missing = flops - chained
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if chained & spares:
        faults.append(f"{len(chained & spares)} spares on a chain, such as {sorted(chained & spares)[0]}")
    report.item("scan chains", not faults, faults[0] if faults else f"{CHAINS} chains over {len(chained)} flops, "
                f"chain 0 on ring_clk alone, {len(spare_flops)} spare flops on none")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--start", help="DEF of the scan-inserted netlist in its floorplan, for the starting utilization")
    parser.add_argument("--utilization", type=float, default=UTILIZATION,
                        help="planned starting utilization (the final revision's is 0.53)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pdn", default="flow/pdn.tcl")
    parser.add_argument("--plan", default="flow/spare_plan.tsv", help="spare plan, whose flops stay off the chains")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    lefs = [os.path.join(args.lef_dir, name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeram7_256x32.lef")]
    inputs = [args.def_file, args.start or args.def_file, args.settings, args.pdn] + lefs
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  cannot run: missing {', '.join(missing)}")
        return 1

    try:
        plan = SparePlan(args.plan)
    except PlanError as error:
        print(f"FAIL  cannot run: {error}")
        return 1
    cells, site_height = read_lef(lefs)
    design = read_def(args.def_file)
    start = read_def(args.start) if args.start else design
    unknown = sorted({component["master"] for component in design["components"].values()} - cells.keys())
    if unknown:
        print(f"FAIL  cannot run: no LEF for {', '.join(unknown[:3])}")
        return 1

    report = Report()
    check_outline(report, design)
    check_utilization(report, start, cells, site_height, args.utilization)
    check_macros(report, design, cells, site_height)
    check_halos(report, design, cells)
    check_pins(report, design)
    check_layers(report, design, args.settings, args.pdn)
    check_scan(report, design, cells, plan)
    print(f"{'FAIL' if report.failed else 'PASS'}  {report.failed} of the floorplan checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
