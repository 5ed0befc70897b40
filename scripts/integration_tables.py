#!/usr/bin/env python3
# ==========================================================================
# integration_tables.py
# Figure tables of the integration notes, from hand-off and sign-off
# ==========================================================================

import argparse
import difflib
import hashlib
import json
import re
import statistics
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare_model import LibertyError, lookup, parse_liberty
from lef_pins import lef_pins
from macro_power import MacroPowerError, read_instances as read_macro_power
from netlist import Netlist, NetlistError
from spare_plan import PlanError, SparePlan

LEVELS  = ("olt", "olt_final")
CORNERS = ("SS", "TT", "FF")
SCRIPT  = "scripts/integration_tables.py"

# Inputs at or above this load are listed one by one.
LARGEST_INPUTS = 6

GROUPS = (
    ("request link",      r"req_"),
    ("response link",     r"rsp_"),
    ("issue links",       r"iss\d_"),
    ("result links",      r"res\d_"),
    ("register ring",     r"ring_(in|out)"),
    ("scan",              r"scan_"),
    ("clocks and resets", r"(clk|rst_n|ring_clk|ring_rst_n)$"),
)
CLOCK_AND_RESET = ("clk", "rst_n", "ring_clk", "ring_rst_n", "scan_en")
SRAM     = re.compile(r"u_macro/")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP     = re.compile(r"^(DFF|SDF)")


class InputError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise InputError(message)


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    raise InputError(f"port {port} is in no port group")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------

def read_report(path, level):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read the sign-off report {path}: {error}")
    for key in ("name", "verdict", "figures", "checks", "inputs"):
        need(key in report, f"{path}: no '{key}'")
    need(report["name"] == level, f"{path}: a report of {report['name']}, not of {level}")
    return report


def report_item(report, path, check, name):
    need(check in report["checks"], f"{path}: no {check} check")
    for item in report["checks"][check]["items"]:
        if item["name"] == name:
            return item["text"]
    raise InputError(f"{path}: no item {check} {name}")


def report_figure(report, path, key):
    need(isinstance(report["figures"].get(key), (int, float)), f"{path}: no figure {key}")
    return float(report["figures"][key])


def layout_input(report, path, level, suffix):
    for key, digest in report["inputs"].items():
        parts = key.split("/")
        if len(parts) >= 2 and parts[-2] == level and parts[-1] == suffix:
            return digest
    raise InputError(f"{path}: no {level}/{suffix} among its inputs")


def read_liberty(path):
    try:
        pins = parse_liberty(path)
        text = Path(path).read_text()
    except (OSError, LibertyError) as error:
        raise InputError(f"cannot read the model {path}: {error}")
    directions = dict(re.findall(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text))
    need(len(directions) == len(pins), f"{path}: {len(pins)} pins, {len(directions)} with a direction")
    capacitance = {}
    for match in re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)(?:\btiming\b|\n\s*\})', text, flags=re.S):
        found = re.search(r"\n\s*capacitance\s*:\s*([-0-9.eE]+)", match.group(2))
        need(found, f"{path}: pin {match.group(1)} has no capacitance")
        capacitance[match.group(1)] = float(found.group(1))
    need(len(capacitance) == len(pins), f"{path}: {len(capacitance)} of {len(pins)} pins with a capacitance")
    conditions = {}
    for key in ("nom_voltage", "nom_temperature"):
        found = re.search(rf"\n\s*{key}\s*:\s*([-0-9.eE]+)", text)
        need(found, f"{path}: no {key}")
        conditions[key] = float(found.group(1))
    return {"pins": pins, "directions": directions, "capacitance": capacitance, **conditions}


def liberty_arc(model, path, pin, timing_type, table):
    need(pin in model["pins"], f"{path}: no pin {pin}")
    for attributes, tables in model["pins"][pin][1]:
        if attributes.get("timing_type") == timing_type and "sdf_cond" not in attributes:
            need(table in tables, f"{path}: {pin} {timing_type} has no {table}")
            return tables[table]
    raise InputError(f"{path}: {pin} has no {timing_type} arc")


def read_lef(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read the abstract {path}: {error}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, flags=re.M)
    need(size, f"{path}: no SIZE")
    pins = lef_pins(text)
    for name, (use, rectangles) in pins.items():
        need(rectangles, f"{path}: pin {name} has no shape")
    need(pins, f"{path}: no pins")
    return float(size.group(1)), float(size.group(2)), pins


def read_sdc(path):
    try:
        lines = Path(path).read_text().replace("\\\n", " ").splitlines()
    except OSError as error:
        raise InputError(f"cannot read the constraints {path}: {error}")
    sdc = {"periods": {}, "delays": {}, "loads": {}, "derates": {}, "max_delay_ports": {}}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            match = re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]", line)
            need(match, f"{path}: cannot read '{line[:80]}'")
            sdc["periods"][match.group(1)] = (float(match.group(2)), match.group(3))
        elif words[0] in ("set_input_delay", "set_output_delay") and "-max" in words:
            match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(.*)\}\]$", line)
            need(match, f"{path}: cannot read '{line[:80]}'")
            sdc["delays"][match.group(4)] = (match.group(1), match.group(3), float(match.group(2)))
        elif words[0] == "set_load":
            match = re.match(r"set_load -pin_load (\S+) \[get_ports \{(.*)\}\]$", line)
            need(match, f"{path}: cannot read '{line[:80]}'")
            sdc["loads"][match.group(2)] = float(match.group(1))
        elif words[0] == "set_timing_derate":
            match = re.match(r"set_timing_derate (?:-cell_delay )?-(early|late) (\S+)(?: \[get_lib_cells \{(\S+)\}\])?$", line)
            need(match, f"{path}: cannot read '{line[:80]}'")
            sdc["derates"][(match.group(3) or "", match.group(1))] = float(match.group(2))
        elif words[0] == "set_max_delay" and "-from" in words and "get_ports" in line:
            value = float(words[-1])
            for port in re.findall(r"get_ports \{(\S+)\}", line):
                sdc["max_delay_ports"][port] = value
    need(sdc["periods"], f"{path}: no create_clock")
    return sdc


# --------------------------------------------------------------------------
# One revision's figures
# --------------------------------------------------------------------------

class Revision:
    def __init__(self, level, handoff, report_path, idle_path):
        self.level = level
        handoff = Path(handoff)
        self.files = {}
        for name in [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_func.sdc", f"{level}_shift.sdc"] + \
                    [f"{level}_{corner}.lib" for corner in CORNERS]:
            need((handoff / name).is_file(), f"no {name} in the hand-off folder {handoff}")
            self.files[name] = handoff / name

        self.report_path = report_path
        self.report = read_report(report_path, level)
        self.idle_path = idle_path
        self.idle = read_report(idle_path, level)

        # The views, the whole run and the idle window must describe one layout.
        self.gds = sha256(self.files[f"{level}.gds"])
        need(self.gds == layout_input(self.report, report_path, level, "final.gds"),
             f"the hand-off {level}.gds is not the layout that {report_path} judged")
        need(layout_input(self.idle, idle_path, level, "final.def") ==
             layout_input(self.report, report_path, level, "final.def"),
             f"the idle report {idle_path} is of another {level} layout than {report_path}")

        self.models = {corner: read_liberty(self.files[f"{level}_{corner}.lib"]) for corner in CORNERS}
        self.width, self.height, self.lef_pins = read_lef(self.files[f"{level}.lef"])
        self.sdc = {mode: read_sdc(self.files[f"{level}_{mode}.sdc"]) for mode in ("func", "shift")}
        try:
            self.netlist = Netlist(str(self.files[f"{level}.v"]))
        except (OSError, NetlistError) as error:
            raise InputError(f"cannot read the netlist: {error}")

    def item(self, check, name):
        return report_item(self.report, self.report_path, check, name)

    def figure(self, key):
        return report_figure(self.report, self.report_path, key)


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def rst_table(headers, rows):
    columns = list(zip(*([headers] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    ruler = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([ruler, line(headers), ruler] + [line(row) for row in rows] + [ruler])


def by_revision(headers, rows, run, unit=""):
    """Rows end in one value per revision. Equal columns merge into one."""
    names = [f"{level}, {run}{unit}" for level in LEVELS]
    if all(row[-1] == row[-2] for row in rows):
        return rst_table(headers + [f"both revisions, {run}{unit}"], [row[:-1] for row in rows])
    return rst_table(headers + names, rows)


class Tables:
    def __init__(self, revisions, run):
        self.revisions = revisions
        self.run = run
        self.base, self.final = revisions

    def each(self, function):
        return [function(revision) for revision in self.revisions]

    # Sign-off runs behind every table
    def source(self):
        rows = [[f"``{revision.level}``", self.run, revision.report["verdict"],
                 revision.gds[:16]] for revision in self.revisions]
        return ("The figure tables of these notes are generated by ``scripts/integration_tables.py``\n"
                "(``make integration-tables``) from the hand-off views of each revision, from its\n"
                f"whole sign-off run {self.run} and from the sign-off power run of the idle window,\n"
                "all on the same layout, as the following table gives. Each table names the run\n"
                "in its head.\n\n"
                + rst_table(["Revision", "Run", "Verdict", "Layout (GDS SHA-256)"], rows))

    def corners(self):
        rows = []
        for corner in CORNERS:
            values = self.each(lambda revision: (revision.models[corner]["nom_voltage"],
                                                 revision.models[corner]["nom_temperature"]))
            need(values[0] == values[1], f"the {corner} models of the revisions differ in conditions")
            voltage, temperature = values[0]
            rows.append([corner, f"{voltage:.2f} V", f"{temperature:.0f} C"])
        return rst_table(["Corner", f"Supply, {self.run}", "Temperature"], rows)

    def outline(self):
        def layers(revision):
            used = [int(key[len("wire_length_M"):-3]) for key, value in revision.report["figures"].items()
                    if re.fullmatch(r"wire_length_M\d+_um", key) and value > 0]
            need(used, f"{revision.report_path}: no wire length per layer")
            return f"M{min(used)} to M{max(used)}"
        signal = lambda revision: [name for name, (use, _) in revision.lef_pins.items() if use == "SIGNAL"]
        rows = [
            ["Outline (um)"] + self.each(lambda revision: f"{revision.width:.2f} x {revision.height:.2f}"),
            ["Signal pins"] + self.each(lambda revision: f"{len(signal(revision)):,}"),
            ["Supply pins"] + self.each(lambda revision: ", ".join(
                name for name, (use, _) in sorted(revision.lef_pins.items()) if use in ("POWER", "GROUND"))),
            ["Signal routing layers"] + self.each(layers),
        ]
        return by_revision(["Figure"], rows, self.run)

    @staticmethod
    def edge_of(revision, rectangle):
        _, left, bottom, right, top = rectangle
        distances = {"west": left, "east": revision.width - right, "south": bottom, "north": revision.height - top}
        edge = min(distances, key=distances.get)
        need(distances[edge] < 0.1, f"{revision.level}: a pin shape lies inside the outline")
        return edge

    def pin_edges(self):
        def counts(revision):
            table = {}
            for name, (use, rectangles) in revision.lef_pins.items():
                if use != "SIGNAL":
                    continue
                need(len(rectangles) == 1, f"{revision.level}.lef: pin {name} has {len(rectangles)} shapes")
                edge = self.edge_of(revision, rectangles[0])
                entry = table.setdefault((edge, rectangles[0][0]), {"pins": 0, "groups": set()})
                entry["pins"] += 1
                entry["groups"].add(group_of(name))
            return table

        def order(revision, edge):
            # Coprocessor links along the edge, west to east
            centres = {}
            for name, (use, rectangles) in revision.lef_pins.items():
                match = re.match(r"(iss|res)(\d)_", name)
                if match and self.edge_of(revision, rectangles[0]) == edge:
                    centres.setdefault(int(match.group(2)), []).append((rectangles[0][1] + rectangles[0][3]) / 2)
            if not centres:
                return ""
            ranked = sorted(centres, key=lambda link: statistics.mean(centres[link]))
            if ranked == sorted(ranked):
                return f", coprocessors {ranked[0]} to {ranked[-1]} from west to east"
            return ", coprocessors " + ", ".join(str(link) for link in ranked) + " from west to east"

        tables = self.each(counts)
        need(tables[0].keys() == tables[1].keys() and
             all(tables[0][key]["pins"] == tables[1][key]["pins"] for key in tables[0]),
             "the revisions place their pins differently")
        rows = []
        total = 0
        for edge in ("north", "south", "west", "east"):
            keys = sorted(key for key in tables[0] if key[0] == edge)
            if not keys:
                rows.append([edge.capitalize(), "none", "0", ""])
                continue
            groups = sorted(set().union(*(tables[0][key]["groups"] for key in keys)),
                            key=[name for name, _ in GROUPS].index)
            clocks = sorted(port for port in CLOCK_AND_RESET
                            if self.edge_of(self.base, self.base.lef_pins[port][1][0]) == edge)
            text = ", ".join(group for group in groups if group != "clocks and resets")
            text += "".join(f", ``{port}``" for port in clocks if port != "scan_en")
            text += order(self.base, edge)
            for position, key in enumerate(keys):
                pins = tables[0][key]["pins"]
                total += pins
                rows.append([edge.capitalize() if position == 0 else "", key[1], f"{pins:,}",
                             text.lstrip(", ") if position == 0 else ""])
        rows.append(["All", "", f"{total:,}", ""])
        return rst_table(["Edge", "Layer", f"Pins, {self.run}", "Ports"], rows)

    def clock_pins(self):
        rows = []
        for port in CLOCK_AND_RESET:
            def place(revision):
                layer, left, bottom, right, top = revision.lef_pins[port][1][0]
                edge = self.edge_of(revision, revision.lef_pins[port][1][0])
                centre = f"x = {(left + right) / 2:.3f}" if edge in ("north", "south") else f"y = {(bottom + top) / 2:.3f}"
                return edge, layer, centre
            places = self.each(place)
            need(places[0] == places[1], f"the revisions place {port} differently")
            rows.append([f"``{port}``", *places[0]])
        return rst_table(["Port", "Edge", "Layer", f"Centre (um), {self.run}"], rows)

    def input_capacitance(self):
        def ranges(revision, group):
            cells = []
            for corner in CORNERS:
                model = revision.models[corner]
                values = [model["capacitance"][pin] for pin, direction in model["directions"].items()
                          if direction == "input" and group_of(pin) == group]
                need(values, f"{revision.level}_{corner}.lib: no input of the {group}")
                cells.append(f"{min(values):.2f} to {max(values):.2f}" if len(values) > 1 else f"{values[0]:.2f}")
            return cells, len(values)
        rows = []
        for group, _ in GROUPS:
            for revision in self.revisions:
                cells, count = ranges(revision, group)
                rows.append([group if revision is self.base else "", f"{count:,}",
                             f"``{revision.level}``", *cells])
        return rst_table(["Port group", "Inputs", f"Revision, {self.run}"] +
                         [f"{corner} (fF)" for corner in CORNERS], rows)

    def high_capacitance(self):
        inputs = set()
        for revision in self.revisions:
            model = revision.models["SS"]
            inputs.update(pin for pin, direction in model["directions"].items() if direction == "input")
        need(inputs, "no input in the SS models")
        largest = lambda pin: max(revision.models["SS"]["capacitance"].get(pin, 0.0) for revision in self.revisions)
        ranked = sorted(inputs, key=lambda pin: (-largest(pin), pin))[:LARGEST_INPUTS]
        cell = lambda revision, pin: ", ".join(f"{revision.models[corner]['capacitance'][pin]:.1f}" for corner in CORNERS)
        rows = [[f"``{pin}``"] + [cell(revision, pin) for revision in self.revisions] for pin in ranked]
        return by_revision(["Port"], rows, self.run, ", SS, TT, FF (fF)")

    def supply_pins(self):
        rows = []
        for net in ("VDD", "VSS"):
            def straps(revision):
                need(net in revision.lef_pins, f"{revision.level}.lef: no {net} pin")
                shapes = revision.lef_pins[net][1]
                tops = sorted((left, right) for layer, left, bottom, right, top in shapes
                              if layer == "M7" and top - bottom > 0.9 * revision.height)
                need(len(tops) > 1, f"{revision.level}.lef: {net} has no full-height M7 straps")
                pitches = {round(b[0] - a[0], 3) for a, b in zip(tops, tops[1:])}
                widths = {round(right - left, 3) for left, right in tops}
                need(len(pitches) == 1 and len(widths) == 1, f"{revision.level}.lef: {net} straps are not regular")
                others = [layer for layer, *_ in shapes if layer != "M7"]
                need(len(others) + len(tops) == len(shapes), f"{revision.level}.lef: {net} has short M7 shapes")
                return (len(tops), widths.pop(), pitches.pop(), tops[0][0],
                        ", ".join(sorted(set(others), key=lambda layer: int(layer[1:]))), len(others))
            found = self.each(straps)
            need(found[0] == found[1], f"the revisions' {net} pins differ")
            count, width, pitch, first, layers, ends = found[0]
            rows.append([f"``{net}``", "M7", f"{count} straps", f"{width:.3f}", f"{pitch:.3f}", f"{first:.3f}"])
            if ends:
                rows.append(["", layers, f"{ends:,} ends", "", "", ""])
        return rst_table(["Net", "Layer", f"Shapes, {self.run}", "Width (um)", "Pitch (um)", "First at x (um)"], rows)

    def static_drop(self):
        rows = []
        for rail in ("VDD", "VSS"):
            def drop(revision):
                text = revision.item("ir", f"drop/{rail}")
                match = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+)", text)
                need(match, f"{revision.report_path}: cannot read the {rail} drop '{text}'")
                return float(match.group(1)), float(match.group(2)), float(match.group(3)), match.group(4)
            drops = self.each(drop)
            for revision, (percent, limit, millivolts, where) in zip(self.revisions, drops):
                rows.append([rail if revision is self.base else "", f"``{revision.level}``",
                             f"{percent:.2f}% ({millivolts:.2f} mV)", f"{limit:g}%",
                             f"{100 * percent / limit:.0f}%", f"{limit - percent:.2f}%"])
        return rst_table(["Rail", f"Revision, {self.run}", "Drop at the M7 pins", "Limit",
                          "Share of the limit", "Left for the chip's grid"], rows)

    def clock_periods(self):
        rows = []
        clocks = sorted(self.base.sdc["func"]["periods"])
        for clock in clocks:
            def periods(revision):
                func = revision.sdc["func"]["periods"]
                shift = revision.sdc["shift"]["periods"]
                need(clock in func and clock in shift, f"{revision.level}: {clock} is not in both modes' SDC")
                return func[clock][1], func[clock][0], shift[clock][0]
            found = self.each(periods)
            need(found[0] == found[1], f"the revisions' SDC clock {clock} differs")
            port, func, shift = found[0]
            rows.append([clock, f"``{port}``", f"{func / 1000:g} ns", f"{shift / 1000:g} ns"])
        return rst_table(["Clock", "Port", f"Period (func), {self.run}", "Period (shift)"], rows)

    def insertion_delay(self):
        rows = []
        for corner in CORNERS:
            for revision in self.revisions:
                path = revision.files[f"{revision.level}_{corner}.lib"]
                model = revision.models[corner]
                cells = []
                for clock in ("clk", "ring_clk"):
                    early = lookup(liberty_arc(model, path, clock, "min_clock_tree_path", "cell_rise"), [0.0])
                    late = lookup(liberty_arc(model, path, clock, "max_clock_tree_path", "cell_rise"), [0.0])
                    mean = 1000 * revision.figure(f"clock_arrival_{clock}_func_{corner}_ns")
                    cells.append(f"{early:.1f} to {late:.1f}, mean {mean:.1f}")
                period = lookup(liberty_arc(model, path, "clk", "minimum_period", "rise_constraint"), [])
                rows.append([corner if revision is self.base else "", f"``{revision.level}``", *cells, f"{period:,.0f}"])
        return rst_table(["Corner", f"Revision, {self.run}", "clk (ps)", "ring_clk (ps)", "clk period (ps)"], rows)

    def port_budgets(self):
        def budgets(revision):
            func = revision.sdc["func"]
            shift = revision.sdc["shift"]
            table = {}
            for port, (_, clock, value) in func["delays"].items():
                group = group_of(port)
                table.setdefault(group, [set(), set(), set()])
                table[group][0].add(clock)
                table[group][1].add(value)
            for port, (_, clock, value) in shift["delays"].items():
                table.setdefault(group_of(port), [set(), set(), set()])[2].add(value)
            resets = {port: value for port, value in func["max_delay_ports"].items()}
            return table, resets
        found = self.each(budgets)
        need(found[0] == found[1], "the revisions' port budgets differ")
        table, resets = found[0]
        ps = lambda values: " or ".join(f"{value:,.0f}" for value in sorted(values)) if values else "none"
        rows = []
        for group, _ in GROUPS:
            if group not in table:
                continue
            clocks, func, shift = table[group]
            rows.append([group, ", ".join(sorted(clocks)) or "own clock", ps(func), ps(shift)])
        need(resets, "the func SDC bounds no port by a maximum delay")
        rows.append([", ".join(f"``{port}``" for port in sorted(resets)), "none",
                     f"{ps(set(resets.values()))} at most", f"{ps(set(resets.values()))} at most"])
        return rst_table(["Ports", "Clock", f"func (ps), {self.run}", "shift (ps)"], rows)

    def output_capacitance(self):
        rows = []
        for revision in self.revisions:
            model = revision.models["SS"]
            path = revision.files[f"{revision.level}_SS.lib"]
            outputs = [pin for pin, direction in model["directions"].items() if direction == "output"]
            largest = max(outputs, key=lambda pin: model["capacitance"][pin])
            capacitance = model["capacitance"][largest]
            load = revision.sdc["func"]["loads"].get(largest)
            need(load is not None, f"{revision.level}_func.sdc: no load on {largest}")
            table = liberty_arc(model, path, largest, "rising_edge", "cell_rise")
            with_pin = lookup(table, [0.0, load + capacitance])
            without = lookup(table, [0.0, load])
            rows.append([f"``{revision.level}``", f"``{largest}``", f"{capacitance:.1f}", f"{load:g}",
                         f"{with_pin:.1f}", f"{with_pin - without:.1f}"])
        return rst_table([f"Revision, {self.run}", "Output", "Pin (fF)", "SDC load (fF)",
                          "Rise at SS (ps)", "Early without the pin (ps)"], rows)

    def scan_chains(self):
        def chains(revision):
            design = revision.netlist
            readers = {}
            for cell, name, pins in design.instances:
                for pin, net in pins.items():
                    readers.setdefault(net, []).append((cell, name, pin, pins))
            drivers = {}
            for cell, name, pins in design.instances:
                for pin in ("Y", "GCLK", "QN", "Q"):
                    if pins.get(pin):
                        drivers[pins[pin]] = (cell, pins)

            # Output ports that the netlist assigns from a net
            assigned = {}
            for port, source in design.assigns.items():
                assigned.setdefault(source, []).append(port)

            def next_flop(net):
                # Through repeaters to the one scan input or scan output port
                found = []
                pending = [net]
                while pending:
                    current = pending.pop()
                    for port in [current] + assigned.get(current, []):
                        if port in design.outputs and port.startswith("scan_out"):
                            found.append(("port", port, None))
                    for cell, name, pin, pins in readers.get(current, []):
                        if pin == "SI":
                            found.append(("flop", name, pins))
                        elif REPEATER.match(cell) and pin == "A":
                            pending.append(pins["Y"])
                need(len(found) == 1, f"{revision.level}.v: net {net} reaches {len(found)} scan inputs")
                return found[0]

            def clock_port(pins):
                net = pins.get("CLK")
                for _ in range(1000):
                    if net in design.inputs:
                        return net
                    need(net in drivers, f"{revision.level}.v: clock net {net} has no driver")
                    cell, driver = drivers[net]
                    net = driver.get("CLK") if cell.startswith("ICG") else driver.get("A")
                raise InputError(f"{revision.level}.v: clock loop")

            result = []
            index = 0
            while f"scan_in[{index}]" in design.inputs:
                kind, name, pins = next_flop(f"scan_in[{index}]")
                flops = 0
                clocks = set()
                while kind == "flop":
                    flops += 1
                    need(flops < 100000, f"{revision.level}.v: chain {index} loops")
                    clocks.add(clock_port(pins))
                    kind, name, pins = next_flop(pins["QN"] if "QN" in pins else pins["Q"])
                need(name == f"scan_out[{index}]", f"{revision.level}.v: chain {index} ends at {name}")
                need(len(clocks) == 1, f"{revision.level}.v: chain {index} has clocks {sorted(clocks)}")
                result.append((clocks.pop(), flops))
                index += 1
            need(result, f"{revision.level}.v: no scan chains")
            # The plan's spare flops have their scan pins on a tie cell and
            # are counted apart.
            try:
                planned = SparePlan().cells
            except PlanError as error:
                raise InputError(f"cannot read the spare plan: {error}")
            flops = [pins for cell, name, pins in design.instances if FLOP.match(cell) and name not in planned]
            spares = sum(1 for cell, name, _ in design.instances if FLOP.match(cell) and name in planned)
            off = sum(1 for pins in flops if "SI" not in pins)
            need(off + sum(count for _, count in result) == len(flops),
                 f"{revision.level}.v: {len(flops)} flops, but {off} off the chains and "
                 f"{sum(count for _, count in result)} on them")
            return result, off, spares

        (base_chains, base_off, base_spares), (final_chains, final_off, final_spares) = self.each(chains)
        need(len(base_chains) == len(final_chains), "the revisions have different numbers of chains")
        rows = []
        groups = {}
        for index, ((clock, base), (clock_final, final)) in enumerate(zip(base_chains, final_chains)):
            need(clock == clock_final, f"chain {index} has a different clock in each revision")
            groups.setdefault(clock, []).append((index, base, final))
        describe = lambda counts: f"{min(counts):,}" if min(counts) == max(counts) else f"{min(counts):,} to {max(counts):,}"
        for clock, members in sorted(groups.items(), key=lambda item: item[1][0][0]):
            first, last = members[0][0], members[-1][0]
            need(last - first + 1 == len(members), f"the chains of {clock} are not numbered in one run")
            label = f"{first}" if first == last else f"{first} to {last}"
            rows.append([label, clock, describe([base for _, base, _ in members]),
                         describe([final for _, _, final in members])])
        rows.append(["off the chains", "", f"{base_off}", f"{final_off}"])
        rows.append(["spare flops, on none", "", f"{base_spares}", f"{final_spares}"])
        return by_revision(["Chain", "Clock"], rows, self.run, ", flops")

    def spare_cells(self):
        try:
            plan = SparePlan()
        except PlanError as error:
            raise InputError(f"cannot read the spare plan: {error}")

        def census(revision):
            names = [name for _, name, _ in revision.netlist.instances]
            masters = {name: cell for cell, name, _ in revision.netlist.instances}
            spares, strangers = plan.split(names)
            need(not strangers, f"the {revision.level} netlist has spare_ instances that the plan does not name, "
                                f"such as {', '.join(sorted(strangers)[:3])}")
            missing = set(plan.cells) - set(spares)
            need(not missing, f"the {revision.level} netlist lacks {len(missing)} planned spares, "
                              f"such as {', '.join(sorted(missing)[:3])}")
            wrong = [name for name in spares if masters[name] != plan.cells[name][2]]
            need(not wrong, f"the {revision.level} netlist has spares of another cell, such as {(wrong + [''])[0]}")
            counts = {}
            for name in spares:
                function = plan.cells[name][1]
                counts[function] = counts.get(function, 0) + 1

            # Their power in the workload window, from the run's instance table
            table = Path(revision.report_path).parent / "power" / "instances.tsv"
            power = 0.0
            try:
                with open(table) as rows:
                    header = rows.readline().rstrip("\n").split("\t")
                    need(header[:1] == ["instance"] and "total_w" in header, f"{table} has no instance and total_w columns")
                    column = header.index("total_w")
                    for line in rows:
                        fields = line.rstrip("\n").split("\t")
                        if fields[0] in plan.cells:
                            power += float(fields[column])
            except (OSError, ValueError, IndexError) as error:
                raise InputError(f"cannot read the spares' power from {table}: {error}")
            return counts, len(spares), 1000.0 * power

        results = self.each(census)
        rows = []
        for function, master, count in plan.mix:
            rows.append([function, f"``{master}``", str(count)] + [f"{counts[function]:,}" for counts, _, _ in results])
        rows.append(["all", "", str(sum(count for _, _, count in plan.mix))] + [str(total) for _, total, _ in results])
        table = by_revision(["Function", "Cell", "Per cluster"], rows, self.run)
        power = " and ".join(f"{1000.0 * watts:.2f} uW ({revision.level})"
                             for revision, (_, _, watts) in zip(self.revisions, results))
        return (f"Each revision's hand-off netlist holds the {len(plan.sites)} spare clusters of the plan, as the\n"
                f"following table counts them. In the workload window the spares drew {power}.\n\n" + table)

    def power(self):
        def figures(report, path):
            total = report_figure(report, path, "power_mw")
            macros = report_figure(report, path, "macro_power_mw")
            pads = report["figures"].get("pad_power_mw", 0.0)
            return total, macros, total - macros - pads
        rows = []
        values = [(figures(revision.idle, revision.idle_path), figures(revision.report, revision.report_path))
                  for revision in self.revisions]
        labels = (("Idle, whole block", 0, 0), ("Idle, SRAM macros", 0, 1), ("Idle, standard cells", 0, 2),
                  ("Full load, whole block", 1, 0), ("Full load, SRAM macros", 1, 1), ("Full load, standard cells", 1, 2))
        for label, window, index in labels:
            rows.append([label] + [f"{value[window][index]:.2f} mW" for value in values])

        # The macros' clock-pin energy (internal power) and leakage from the
        # power runs' instance tables, the fixed figure being the rest.
        def macro_parts(path):
            try:
                macros = read_macro_power(str(Path(path).parent / "power" / "instances.tsv"))
            except MacroPowerError as error:
                raise InputError(f"cannot read the macros' power: {error}")
            return (sum(macro["clock"] for macro in macros.values()),
                    sum(macro["leakage"] for macro in macros.values()))
        parts = [(macro_parts(revision.idle_path), macro_parts(revision.report_path)) for revision in self.revisions]
        rows.insert(2, ["Idle, SRAM clock pins"] + [f"{idle[0]:.2f} mW" for idle, _ in parts])
        rows.insert(6, ["Full load, SRAM clock pins"] + [f"{full[0]:.2f} mW" for _, full in parts])
        rows.append(["SRAM leakage"] + [f"{full[1]:.2f} mW" for _, full in parts])
        return by_revision(["Figure (TT)"], rows, self.run)

    def slack(self):
        rows = []
        checks = [(check, mode) for mode in ("func", "shift")
                  for check in ("setup", "output_setup", "hold", "output_hold")]
        for check, mode in checks:
            for corner in CORNERS:
                cells = []
                for revision in self.revisions:
                    text = revision.item("slack", f"{check}/{mode}/{corner}")
                    match = re.match(r"(-?[0-9.]+) ns \(at least [-0-9.]+\), (\S+) to (\S+)$", text)
                    need(match, f"{revision.report_path}: cannot read slack {check}/{mode}/{corner} '{text}'")
                    value = 1000 * float(match.group(1))
                    cells.append(f"{value:+.1f}" + (", estimate" if SRAM.search(match.group(2) + " " + match.group(3)) else ""))
                rows.append([f"{check.replace('_', ' ').capitalize()}, {mode}", corner, *cells])
        return by_revision(["Check", "Corner"], rows, self.run, " (ps)")

    def estimates(self):
        derates = set()
        allowances = set()
        for revision in self.revisions:
            found = {late for (cells, side), late in revision.sdc["func"]["derates"].items()
                     if cells.startswith("fakeram") and side == "late"}
            need(found, f"{revision.level}_func.sdc: no derate on the SRAMs")
            derates.update(found)
            path = Path(__file__).resolve().parent.parent / "signoff" / f"{revision.level}.limits.toml"
            try:
                limits = tomllib.loads(path.read_text())
            except (OSError, tomllib.TOMLDecodeError) as error:
                raise InputError(f"cannot read the sign-off limits: {error}")
            macro = limits.get("power", {}).get("macro_mw")
            need(macro, f"{path}: no power.macro_mw")
            allowances.add(tuple(sorted(macro.items())))
        need(len(derates) == 1, "the SRAMs carry different derates")
        need(len(allowances) == 1, "the revisions' sign-off limits add different macro power")
        derate = 100 * (derates.pop() - 1)
        added = " and ".join(f"{mw:g} mW per {name}" for name, mw in allowances.pop())

        def macros(revision):
            path = Path(revision.report_path).parent / "power" / "instances.tsv"
            try:
                lines = path.read_text().splitlines()
            except OSError as error:
                raise InputError(f"cannot read the power run's instances: {error}")
            need(lines and lines[0].split("\t")[-1] == "total_w", f"{path}: no total_w column")
            kinds = {}
            for line in lines[1:]:
                fields = line.split("\t")
                need(len(fields) == 6, f"{path}: cannot read '{line[:80]}'")
                if fields[1].startswith("fakeram"):
                    kinds.setdefault(fields[1], []).append(1000 * float(fields[5]))
            need(kinds, f"{path}: no SRAM macros")
            return ", ".join(f"{min(values):.2f} to {max(values):.2f} mW per {name} ({len(values)})"
                             for name, values in sorted(kinds.items()))
        rows = [["Slack marked as an estimate", f"a path through an SRAM, typical view with {derate:g}% derate"],
                ["SRAM power, idle and full-load power", "macro power from the typical view"]]
        for revision in self.revisions:
            rows.append([f"SRAM power at full load, ``{revision.level}``, {self.run}", macros(revision)])
        rows.append(["Static drop", f"full-load power, each SRAM's plus {added}"])
        return rst_table(["Figure", "Rests on"], rows)


FRAGMENTS = (
    ("source",             "Inputs of the figure tables"),
    ("corners",            "Conditions of the timing models"),
    ("outline",            "Outline, pins and routing layers"),
    ("pin_edges",          "Signal pins per edge and layer"),
    ("clock_pins",         "Clock, reset and scan enable pins"),
    ("input_capacitance",  "Input pin capacitance per port group"),
    ("high_capacitance",   "Inputs with a large pin capacitance"),
    ("supply_pins",        "Supply straps of the abstract"),
    ("static_drop",        "Static drop per rail"),
    ("clock_periods",      "Clock periods of both modes"),
    ("insertion_delay",    "Clock insertion delay and shortest period"),
    ("port_budgets",       "Port budgets of the SDC"),
    ("output_capacitance", "Largest output pin capacitance"),
    ("scan_chains",        "Scan chains and their lengths"),
    ("power",              "Idle and full-load power"),
    ("slack",              "Worst slack per mode and corner"),
    ("estimates",          "Figures resting on the SRAM view"),
    ("spare_cells",        "Spare cells of the base layers"),
)


def fragment(name, description, body, tables):
    layouts = ", ".join(f"{revision.level} {revision.gds[:16]}" for revision in tables.revisions)
    head = [
        ".. " + "=" * 74,
        f".. {name}.rst",
        f".. {description}",
        ".. " + "=" * 74,
        f".. Generated by {SCRIPT} for run {tables.run}, never edited by hand,",
        ".. from the hand-off views, the whole sign-off report and the idle-window",
        ".. power report of each revision, on the layouts of GDS SHA-256",
        f".. {layouts}.",
    ]
    return "\n".join(head) + "\n\n" + body.rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the figure tables of the integration notes.")
    parser.add_argument("--run", required=True, help="label of the sign-off run, e.g. r10")
    for level in LEVELS:
        option = level.replace("_", "-")
        parser.add_argument(f"--{option}-handoff", required=True, help=f"hand-off folder of {level}")
        parser.add_argument(f"--{option}-report", required=True, help=f"whole sign-off report.json of {level}")
        parser.add_argument(f"--{option}-idle", required=True, help=f"idle-window power report.json of {level}")
    parser.add_argument("--out", default="doc/integration", help="folder of the .rst fragments")
    parser.add_argument("--check", action="store_true", help="compare with the fragments in --out, write nothing")
    args = parser.parse_args()

    try:
        revisions = []
        for level in LEVELS:
            values = vars(args)
            revisions.append(Revision(level, values[f"{level}_handoff"], values[f"{level}_report"], values[f"{level}_idle"]))
        tables = Tables(revisions, args.run)
        written = {name: fragment(name, description, getattr(tables, name)(), tables)
                   for name, description in FRAGMENTS}
    except InputError as error:
        print(f"FAIL  integration tables: {error}")
        return 1

    out = Path(args.out)
    if args.check:
        differ = []
        for name, text in written.items():
            path = out / f"{name}.rst"
            committed = path.read_text() if path.is_file() else ""
            if committed != text:
                differ.append(name)
                for line in list(difflib.unified_diff(committed.splitlines(), text.splitlines(),
                                                      f"{path}", "generated", lineterm="", n=0))[:12]:
                    print(f"      {line}")
        stray = sorted(path.stem for path in out.glob("*.rst") if path.stem not in written)
        if stray:
            print(f"      fragments that the script does not write: {', '.join(stray)}")
        if differ or stray:
            print(f"FAIL  integration tables {args.run}: {len(differ)} of {len(written)} fragments differ "
                  f"from {out} ({', '.join(differ)})")
            return 1
        print(f"PASS  integration tables {args.run}: {len(written)} fragments in {out} match the build")
        return 0

    out.mkdir(parents=True, exist_ok=True)
    for name, text in written.items():
        (out / f"{name}.rst").write_text(text)
    print(f"PASS  integration tables {args.run}: {len(written)} fragments written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
