#!/usr/bin/env python3
# ==========================================================================
# port_wires.py
# Wires between the pins and the port registers
# ==========================================================================

import argparse
import math
import re
import sys

# Bounds of the Specification, Section 15.6
FIRST_CELL_UM = 10.0
PORT_NET_FF   = 5.0
REGISTER_UM   = 25.0

GROUPS = [("packet pipeline", re.compile(r"(req|rsp)_")),
          ("coprocessor links", re.compile(r"(iss|res)\d_")),
          ("ring", re.compile(r"ring_(in|out)_")),
          ("scan", re.compile(r"scan_")),
          ("clocks and resets", re.compile(r"(clk|rst_n|ring_clk|ring_rst_n)$"))]

# Ports without a data register behind a buffer chain
CLOCKS  = {"clk", "ring_clk"}
RESETS  = {"rst_n", "ring_rst_n"}
FANOUTS = {"scan_en"}
LOGIC   = {"rsp_ready"}

REPEATERS      = re.compile(r"(BUF|INV|HB)")
REGISTER_IN    = {"D"}
SCAN_IN        = {"SI"}
REGISTER_OUT   = {"Q", "QN"}
SYNCHRONIZER   = {"SETN", "RESETN"}
MAX_DEPTH      = 16
GATES          = 1

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING       = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class ReadError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

def read_lef(paths):
    """Size and pin centres of every macro, and the via names."""
    cells, vias = {}, set()
    for path in paths:
        try:
            lef = open(path)
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error.strerror}")
        macro = pin = None
        with lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and macro is None and len(words) > 1:
                    vias.add(words[1])
                elif words[0] == "MACRO" and not line[0].isspace():
                    macro = {"size": None, "pins": {}, "direction": {}}
                    cells[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = []
                elif pin and words[0] == "DIRECTION":
                    macro["direction"][pin] = words[1]
                elif pin and words[0] == "RECT":
                    try:
                        x1, y1, x2, y2 = (float(word) for word in words[1:5])
                    except ValueError:
                        raise ReadError(f"{path}:{number}: cannot read {line.strip()}")
                    macro["pins"][pin].append((x1, y1, x2, y2))
                elif pin and words == ["END", pin]:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] in cells and cells[words[1]] is macro:
                    macro = None
    for name, macro in cells.items():
        if macro["size"] is None:
            raise ReadError(f"macro {name} has no size")
        centres = {}
        for pin, rects in macro["pins"].items():
            if rects:
                centres[pin] = ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                                (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)
        macro["pins"] = centres
    return cells, vias


def place_point(x, y, width, height, orientation):
    """A point of a macro, in the frame of its placed lower-left corner."""
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x)}[orientation]


def turn(x, y, orientation):
    """A shape offset of a placed pin, turned about its origin."""
    return {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
            "W": (-y, x), "E": (y, -x), "FW": (-y, -x), "FE": (y, x)}[orientation]


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

def statements(lines, path):
    """Statements of one DEF section, as token lists, up to its END."""
    words = []
    for number, line in lines:
        tokens = line.split()
        if not words and tokens[:1] == ["END"]:
            return
        words.extend(tokens)
        if tokens and tokens[-1] == ";":
            if words[0] != "-":
                raise ReadError(f"{path}:{number}: statement does not begin with '-'")
            yield number, words
            words = []
    raise ReadError(f"{path}: section not closed")


def read_point(tokens, at, path, number):
    """A point ( x y [extension] ) at tokens[at]; returns it and the index past it."""
    try:
        close = tokens.index(")", at)
    except ValueError:
        raise ReadError(f"{path}:{number}: unclosed point")
    values = tokens[at + 1:close]
    if len(values) not in (2, 3):
        raise ReadError(f"{path}:{number}: bad point {' '.join(tokens[at:close + 1])}")
    return values, close + 1


def wire_length(tokens, at, vias, path, number):
    """Routed length of a net's wiring from tokens[at], in database units."""
    length, point, i = 0, None, at
    while i < len(tokens):
        token = tokens[i]
        if token in WIRING or token == "NEW":
            if i + 1 >= len(tokens):
                raise ReadError(f"{path}:{number}: wiring without a layer")
            point, i = None, i + 2
        elif token == "(":
            values, i = read_point(tokens, i, path, number)
            try:
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
            except (TypeError, ValueError):
                raise ReadError(f"{path}:{number}: bad point ( {' '.join(values)} )")
            if point is not None:
                length += abs(x - point[0]) + abs(y - point[1])
            point = (x, y)
        elif token == "RECT":
            if tokens[i + 1:i + 2] != ["("] or tokens[i + 6:i + 7] != [")"]:
                raise ReadError(f"{path}:{number}: bad RECT")
            i += 7
        elif token == "VIRTUAL":
            _, i = read_point(tokens, i + 1, path, number)
            point = None
        elif token == "TAPER":
            i += 1
        elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            i += 2
        elif token == "+":
            if tokens[i + 1] in WIRING:
                i += 1
            elif tokens[i + 1] in ("SHAPE", "STYLE", "MASK"):
                i += 3
            else:
                return length, i
        elif token == ";":
            return length, i
        elif token in vias:
            i += 1
        else:
            raise ReadError(f"{path}:{number}: unknown token {token} in the wiring")
    raise ReadError(f"{path}:{number}: net not closed")


def read_def(path, vias):
    """Components, pins and nets of a routed DEF."""
    try:
        source = open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    dbu = None
    components, pins, nets = {}, {}, {}
    counts = {}
    with source:
        lines = ((number, line) for number, line in enumerate(source, 1))
        for number, line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = float(words[3])
            elif words[:1] == ["VIAS"]:
                for _, statement in statements(lines, path):
                    vias.add(statement[1])
            elif words[:1] == ["COMPONENTS"]:
                counts["COMPONENTS"] = int(words[1])
                for number, statement in statements(lines, path):
                    place = None
                    for keyword in ("PLACED", "FIXED"):
                        if keyword in statement:
                            at = statement.index(keyword)
                            place = (int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
                            if place[2] not in ORIENTATIONS:
                                raise ReadError(f"{path}:{number}: bad orientation {place[2]}")
                    components[plain(statement[1])] = (statement[2], place)
            elif words[:1] == ["PINS"]:
                counts["PINS"] = int(words[1])
                for number, statement in statements(lines, path):
                    name = plain(statement[1])
                    pin = {"net": None, "direction": None, "place": None, "shape": (0.0, 0.0)}
                    for at, token in enumerate(statement):
                        if token == "NET":
                            pin["net"] = plain(statement[at + 1])
                        elif token == "DIRECTION":
                            pin["direction"] = statement[at + 1]
                        elif token == "LAYER" and pin["place"] is None:
                            close = statement.index(")", statement.index(")", at) + 1)
                            corners = [int(value) for value in statement[at + 2:close] if value not in "()"]
                            if len(corners) != 4:
                                raise ReadError(f"{path}:{number}: bad pin shape")
                            pin["shape"] = ((corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2)
                        elif token in ("PLACED", "FIXED") and pin["place"] is None:
                            pin["place"] = (int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
                    pins[name] = pin
            elif words[:1] == ["NETS"]:
                counts["NETS"] = int(words[1])
                for number, statement in statements(lines, path):
                    name = plain(statement[1])
                    connections, i = [], 2
                    while i < len(statement) and statement[i] == "(":
                        close = statement.index(")", i)
                        connections.append((plain(statement[i + 1]), plain(statement[i + 2])))
                        i = close + 1
                    length = 0
                    while i < len(statement) and statement[i] != ";":
                        if statement[i] == "+" and statement[i + 1] in WIRING:
                            part, i = wire_length(statement, i + 1, vias, path, number)
                            length += part
                        elif statement[i] == "NEW":
                            raise ReadError(f"{path}:{number}: wiring of {name} continues after another property")
                        else:
                            i += 1
                    nets[name] = {"connections": connections, "length": length}
    if dbu is None:
        raise ReadError(f"{path} has no UNITS DISTANCE MICRONS")
    for section, table in (("COMPONENTS", components), ("PINS", pins), ("NETS", nets)):
        if section not in counts:
            raise ReadError(f"{path} has no {section} section")
        if len(table) != counts[section]:
            raise ReadError(f"{path}: {len(table)} {section.lower()} read of {counts[section]}")
    return dbu, components, pins, nets


# --------------------------------------------------------------------------
# SPEF
# --------------------------------------------------------------------------

def read_spef(path):
    """Total capacitance of every D_NET, in fF."""
    scale, names, totals = None, {}, {}
    try:
        source = open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    with source:
        in_map = False
        for number, line in enumerate(source, 1):
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    raise ReadError(f"{path}:{number}: cannot read {line.strip()}")
                name = names.get(words[1], words[1])
                try:
                    totals[plain(name)] = float(words[2]) * scale
                except (TypeError, ValueError):
                    raise ReadError(f"{path}:{number}: no capacitance unit, or a bad total")
            elif line.startswith("*C_UNIT"):
                words = line.split()
                units = {"FF": 1.0, "PF": 1e3}
                if len(words) != 3 or words[2].upper() not in units:
                    raise ReadError(f"{path}:{number}: cannot read {line.strip()}")
                scale = float(words[1]) * units[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map:
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                elif words and words[0].startswith("*") and words[0][1:2].isalpha():
                    in_map = False
    if not totals:
        raise ReadError(f"{path} has no D_NET")
    return totals


# --------------------------------------------------------------------------
# Tracing
# --------------------------------------------------------------------------

class Layout:
    def __init__(self, cells, dbu, components, pins, nets, capacitance):
        self.cells, self.dbu = cells, dbu
        self.components, self.pins, self.nets = components, pins, nets
        self.capacitance = capacitance
        self.net_of = {}
        for name, net in nets.items():
            for instance, pin in net["connections"]:
                if instance != "PIN":
                    self.net_of[(instance, pin)] = name

    def master(self, instance):
        if instance not in self.components:
            raise ReadError(f"instance {instance} is not among the components")
        master = self.components[instance][0]
        if master not in self.cells:
            raise ReadError(f"cell {master} of {instance} is in no LEF")
        return master

    def direction(self, instance, pin):
        direction = self.cells[self.master(instance)]["direction"].get(pin)
        if direction is None:
            raise ReadError(f"pin {pin} of {instance} is not in its LEF")
        return direction

    def location(self, instance, pin):
        """Centre of an instance pin, in um."""
        master = self.master(instance)
        place = self.components[instance][1]
        if place is None:
            raise ReadError(f"instance {instance} is not placed")
        macro = self.cells[master]
        if pin not in macro["pins"]:
            raise ReadError(f"pin {pin} of {master} has no shape")
        x, y = place_point(*macro["pins"][pin], *macro["size"], place[2])
        return place[0] / self.dbu + x, place[1] / self.dbu + y

    def pin_location(self, port):
        pin = self.pins[port]
        if pin["place"] is None:
            raise ReadError(f"pin {port} is not placed")
        x, y = turn(*pin["shape"], pin["place"][2])
        return (pin["place"][0] + x) / self.dbu, (pin["place"][1] + y) / self.dbu

    def net(self, name):
        if name not in self.nets:
            raise ReadError(f"net {name} is not in the layout")
        if name not in self.capacitance:
            raise ReadError(f"net {name} is not in the parasitics")
        return self.nets[name]

    def is_repeater(self, instance):
        return REPEATERS.match(self.master(instance)) is not None

    def cells_on(self, name):
        return [(instance, pin) for instance, pin in self.net(name)["connections"] if instance != "PIN"]

    def pins_of(self, instance, direction):
        return [pin for pin, way in self.cells[self.master(instance)]["direction"].items()
                if way == direction and pin not in ("VDD", "VSS")]

    def net_at(self, instance, pin):
        if (instance, pin) not in self.net_of:
            raise ReadError(f"pin {pin} of {instance} has no net")
        return self.net_of[(instance, pin)]

    def is_clocked(self, instance):
        return "CLK" in self.cells[self.master(instance)]["direction"]

    def is_register(self, instance, targets):
        """A flop; the reset synchronizers count only as targets of their set and reset."""
        pins = self.cells[self.master(instance)]["direction"]
        if "CLK" not in pins or not any(pin in pins for pin in REGISTER_OUT):
            return False
        return any(pin in pins for pin in SYNCHRONIZER) == (targets is SYNCHRONIZER)

    def forward(self, name, targets, gates):
        """Register pins that a net reaches through repeaters and at most the given count of gates."""
        reached, stops = [], []
        stack = [(name, [], [])]
        while stack:
            net, path, passed = stack.pop()
            if len(path) > MAX_DEPTH:
                raise ReadError(f"chain from {name} is longer than {MAX_DEPTH} nets")
            for instance, pin in self.cells_on(net):
                if self.direction(instance, pin) != "INPUT":
                    continue
                if pin in targets and self.is_register(instance, targets):
                    reached.append((instance, pin, path, passed))
                    continue
                repeater = self.is_repeater(instance)
                if self.is_clocked(instance) or not (repeater or len(passed) < gates):
                    stops.append((instance, pin, path, passed))
                    continue
                for output in self.pins_of(instance, "OUTPUT"):
                    after = self.net_at(instance, output)
                    stack.append((after, path + [after], passed if repeater else passed + [instance]))
        return reached, stops

    def backward(self, name, gates):
        """Registers that drive a net through repeaters and at most the given count of gates."""
        reached, stops = [], []
        stack = [(name, [], [])]
        while stack:
            net, path, passed = stack.pop()
            if len(path) > MAX_DEPTH:
                raise ReadError(f"chain to {name} is longer than {MAX_DEPTH} nets")
            drivers = [(instance, pin) for instance, pin in self.cells_on(net) if self.direction(instance, pin) == "OUTPUT"]
            if len(drivers) != 1:
                raise ReadError(f"net {net} has {len(drivers)} drivers")
            instance, pin = drivers[0]
            if pin in REGISTER_OUT and self.is_register(instance, REGISTER_OUT):
                reached.append((instance, pin, path, passed))
                continue
            repeater = self.is_repeater(instance)
            if self.is_clocked(instance) or not (repeater or len(passed) < gates):
                stops.append((instance, pin, path, passed))
                continue
            for source in self.pins_of(instance, "INPUT"):
                before = self.net_at(instance, source)
                stack.append((before, [before] + path, passed if repeater else passed + [instance]))
        return reached, stops


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def group_of(port):
    base = port.split("[")[0]
    for group, pattern in GROUPS:
        if pattern.match(base):
            return group
    raise ReadError(f"port {port} belongs to no group")


def rule_of(port):
    base = port.split("[")[0]
    if base in CLOCKS:
        return "clock"
    if base in RESETS:
        return "synchronizer"
    if base in FANOUTS:
        return "fanout"
    if base in LOGIC:
        return "logic"
    if base.startswith("scan_"):
        return "scan"
    return "register"


def measure(layout, port):
    """Figures of one port; None where a figure does not apply."""
    pin = layout.pins[port]
    if pin["net"] is None:
        raise ReadError(f"port {port} has no net")
    name = pin["net"]
    net = layout.net(name)
    origin = layout.pin_location(port)
    cells = layout.cells_on(name)
    if not cells:
        raise ReadError(f"port {port} reaches no cell")
    farthest = max(cells, key=lambda cell: distance(origin, layout.location(*cell)))
    row = {"port": port, "group": group_of(port), "rule": rule_of(port), "direction": pin["direction"],
           "first_cell": f"{farthest[0]}/{farthest[1]}", "first_master": layout.master(farthest[0]),
           "first_um": distance(origin, layout.location(*farthest)),
           "net_um": net["length"] / layout.dbu, "net_ff": layout.capacitance[name],
           "register": "", "register_um": None, "registers": 0, "gates": "", "path_nets": 0, "path_um": None, "path_ff": None}

    if row["rule"] in ("clock", "fanout"):
        return row
    if pin["direction"] not in ("INPUT", "OUTPUT"):
        raise ReadError(f"port {port} has direction {pin['direction']}")
    targets = {"synchronizer": SYNCHRONIZER, "scan": SCAN_IN}.get(row["rule"], REGISTER_IN)
    for gates in range(GATES + 1):
        if pin["direction"] == "INPUT":
            reached, stops = layout.forward(name, targets, gates)
        else:
            reached, stops = layout.backward(name, gates)
        if row["rule"] == "logic":
            reached = stops
        if reached:
            break
    if not reached:
        return row

    far = max(reached, key=lambda end: distance(origin, layout.location(end[0], end[1])))
    for net_name in far[2]:
        layout.net(net_name)
    row.update({"register": f"{far[0]}/{far[1]}", "register_um": distance(origin, layout.location(far[0], far[1])),
                "registers": len(reached), "gates": ",".join(far[3]), "path_nets": len(far[2]),
                "path_um": sum(layout.nets[net_name]["length"] for net_name in far[2]) / layout.dbu,
                "path_ff": sum(layout.capacitance[net_name] for net_name in far[2])})
    return row


# --------------------------------------------------------------------------
# Judging
# --------------------------------------------------------------------------

def misses(row, bounds):
    """The bounds that one port breaks."""
    found = []
    net_limit = bounds["port_net_ff"]
    if row["first_um"] > bounds["first_cell_um"]:
        found.append(f"{row['first_cell']} at {row['first_um']:.1f} um (limit {bounds['first_cell_um']:g})")
    if row["net_ff"] > net_limit:
        found.append(f"{row['net_um']:.1f} um of wire, {row['net_ff']:.1f} fF (limit {net_limit:g})")
    if row["rule"] in ("register", "synchronizer", "scan") and not row["register"]:
        found.append("no register behind repeaters and one gate")
    if row["rule"] == "logic" and not row["register"]:
        found.append("no logic behind repeaters")
    if row["rule"] == "register" and not row["gates"] and row["register_um"] is not None \
            and row["register_um"] > bounds["register_um"]:
        found.append(f"{row['register']} at {row['register_um']:.1f} um (limit {bounds['register_um']:g})")
    return found


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))]


COLUMNS = ["port", "group", "rule", "direction", "first_cell", "first_master", "first_um", "net_um", "net_ff",
           "register", "register_um", "registers", "gates", "path_nets", "path_um", "path_ff", "misses"]


def cell_text(value):
    if value is None:
        return ""
    return f"{value:.2f}" if isinstance(value, float) else str(value)


def main():
    parser = argparse.ArgumentParser(description="Wire from each pin to its first cell and to its port register.")
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("--spef", required=True, help="extracted parasitics of that layout")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF, once a file")
    parser.add_argument("--table", help="TSV of every port")
    parser.add_argument("--first-cell-um", type=float, default=FIRST_CELL_UM)
    parser.add_argument("--port-net-ff", type=float, default=PORT_NET_FF)
    parser.add_argument("--register-um", type=float, default=REGISTER_UM,
                        help="farthest register of a data port, reached through repeaters alone")
    args = parser.parse_args()
    bounds = {"first_cell_um": args.first_cell_um, "port_net_ff": args.port_net_ff,
              "register_um": args.register_um}

    try:
        cells, vias = read_lef(args.lef)
        if not vias:
            raise ReadError("no VIA in the LEFs, so the technology LEF is missing")
        dbu, components, pins, nets = read_def(args.layout, vias)
        capacitance = read_spef(args.spef)
        layout = Layout(cells, dbu, components, pins, nets, capacitance)
        ports = sorted(name for name, pin in pins.items() if pin["net"] not in ("VDD", "VSS"))
        if not ports:
            raise ReadError(f"{args.layout} has no signal pins")
        rows = [measure(layout, port) for port in ports]
    except (ReadError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  port wires: cannot run, {error}")
        return 1

    for row in rows:
        row["misses"] = "; ".join(misses(row, bounds))
    if args.table:
        with open(args.table, "w") as table:
            table.write("\t".join(COLUMNS) + "\n")
            for row in rows:
                table.write("\t".join(cell_text(row[column]) for column in COLUMNS) + "\n")

    # Summary by group
    print(f"      {len(rows)} ports of {args.layout}")
    print(f"      {'group':18s} {'ports':>5s} {'>10um':>5s} {'p99 um':>6s}  {'farthest first cell':28s} {'net fF':>6s}"
          f"  {'farthest register':28s} {'path fF':>7s} {'misses':>6s}")
    for group, _ in GROUPS:
        members = [row for row in rows if row["group"] == group]
        if not members:
            continue
        first = max(members, key=lambda row: row["first_um"])
        traced = [row for row in members if row["register_um"] is not None and row["rule"] != "logic"]
        far = max(traced, key=lambda row: row["register_um"]) if traced else None
        far_text = f"{far['port']} {far['register_um']:.1f} um" if far else "none"
        print(f"      {group:18s} {len(members):5d} {sum(row['first_um'] > 10.0 for row in members):5d}"
              f" {percentile([row['first_um'] for row in members], 0.99):6.1f}"
              f"  {first['port'] + ' ' + format(first['first_um'], '.1f') + ' um':28s}"
              f" {max(row['net_ff'] for row in members):6.1f}  {far_text:28s}"
              f" {max((row['path_ff'] for row in traced), default=0.0):7.1f} {sum(bool(row['misses']) for row in members):6d}")

    judged = [row for row in rows if row["rule"] in ("register", "synchronizer", "logic")]
    print(f"FIGURE port_first_cell_um {max(row['first_um'] for row in judged):.1f}")
    print(f"FIGURE port_net_ff {max(row['net_ff'] for row in judged):.1f}")
    data = [row for row in rows if row["rule"] == "register" and not row["gates"] and row["register_um"] is not None]
    print(f"FIGURE port_data_register_um {max(row['register_um'] for row in data):.1f}")

    failed = [row for row in rows if row["misses"]]
    for row in failed:
        print(f"FAIL  {row['port']}: {row['misses']}")
    limits = (f"first cell {bounds['first_cell_um']:g} um, {bounds['port_net_ff']:g} fF,"
              f" data-port register {bounds['register_um']:g} um")
    if failed:
        print(f"FAIL  port wires: {len(failed)} of {len(rows)} ports out of bounds ({limits})")
        return 1
    print(f"PASS  port wires: {len(rows)} ports within bounds ({limits})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
