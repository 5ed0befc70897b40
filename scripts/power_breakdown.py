#!/usr/bin/env python3
# ==========================================================================
# power_breakdown.py
# Standard-cell power of a sign-off run by class
# ==========================================================================

import argparse
import json
import os
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLOCK_PORTS = ("clk", "ring_clk")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ANTENNACELL")
CLASSES = {
    "clock tree buffers and wires": "clock_tree_mw",
    "clock gates":                  "clock_gates_mw",
    "flops":                        "flops_mw",
    "other logic":                  "other_logic_mw",
    "leakage":                      "leakage_mw",
}

# Sums of the table may differ from the report's figures by rounding only
AGREEMENT = 0.005


class BreakdownError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def open_text(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"no file {path}")
    return open(path, encoding="utf-8", errors="replace")


# --------------------------------------------------------------------------
# Sign-off tables
# --------------------------------------------------------------------------

def read_report(path):
    """A sign-off report.json, whose figures hold the power in mW."""
    with open_text(path) as file:
        try:
            data = json.load(file)
        except json.JSONDecodeError as error:
            raise BreakdownError(f"{path} is no JSON: {error}")
    figures = data.get("figures") if isinstance(data, dict) else None
    if not isinstance(figures, dict):
        raise BreakdownError(f"{path} has no figures")
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise BreakdownError(f"{path} has no figure {key}")
    return data


def report_layouts(data, path):
    """The layouts (DEF path, digest) that a sign-off report names as inputs."""
    inputs = data.get("inputs")
    # A revision with a frozen start names the base's layout too; the
    # layouts that two reports name must have the same content.
    layouts = sorted((name, digest) for name, digest in inputs.items() if name.endswith(".def")) if isinstance(inputs, dict) else []
    if not layouts:
        raise BreakdownError(f"{path} names no layout")
    return layouts


def same_layout(first, second, layout=None):
    """The DEF that two reports' layout lists share with equal content, or None."""
    first, second = dict(first), dict(second)
    layout = layout or (next(iter(second)) if len(second) == 1 else None)
    if layout is None or layout not in first or first[layout] != second.get(layout):
        return None
    return layout


def read_instances(path):
    """Rows of power/instances.tsv as (instance, cell, internal, switching, leakage, total) in W."""
    rows = []
    with open_text(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise BreakdownError(f"{path} has no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise BreakdownError(f"{path} line {number}: {len(fields)} fields, expected {len(header)}")
            instance, cell, *values = [fields[i] for i in index]
            try:
                values = [float(value) for value in values]
            except ValueError:
                raise BreakdownError(f"{path} line {number}: a power that is no number")
            internal, switching, leakage, total = values
            # Liberty's internal energy may be negative for a cell whose
            # inputs barely toggle; its total may not.
            if not instance or not cell or any(value != value for value in values) \
                    or min(switching, leakage, total) < 0.0:
                raise BreakdownError(f"{path} line {number}: empty name, or a power that is NaN or negative")
            if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-9) + 1e-15:
                raise BreakdownError(f"{path} line {number}: the total is not the sum of its parts")
            rows.append((plain(instance), cell, internal, switching, leakage, total))
    if not rows:
        raise BreakdownError(f"{path} has no instances")
    return rows


# --------------------------------------------------------------------------
# Library and netlist
# --------------------------------------------------------------------------

def read_lef(paths):
    """Pin directions and class of every macro in the LEF files."""
    cells = {}
    for path in paths:
        with open_text(path) as file:
            macro = pin = None
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"class": "", "pins": {}}
                elif macro and words[0] == "CLASS" and pin is None:
                    cells[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    cells[macro]["pins"][pin] = words[1].upper()
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not cells:
        raise BreakdownError("no macro in the LEF files")
    return cells


def read_def(path):
    """Instances (name to cell) and nets (name to list of (instance, pin))."""
    instances, nets = {}, {}
    section = None
    statement = []
    with open_text(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-":
                raise BreakdownError(f"{path}: unparsed {section} statement {' '.join(statement[:4])}")
            name = plain(statement[1])
            if section == "COMPONENTS":
                instances[name] = statement[2]
            else:
                # Connections come before the first option, wires after it
                words = statement[:statement.index("+")] if "+" in statement else statement
                pins = []
                for position, word in enumerate(words):
                    if word == "(" and position + 3 < len(words) and words[position + 3] == ")":
                        pins.append((plain(words[position + 1]), words[position + 2]))
                nets[name] = pins
            statement = []
    if not instances or not nets:
        raise BreakdownError(f"{path} has no COMPONENTS or NETS")
    return instances, nets


def read_verilog(path):
    """Instances and nets of a flat netlist, as read_def gives them."""
    with open_text(path) as file:
        text = file.read()
    identifier = r"(\\\S+\s|[A-Za-z_][\w$]*)"
    instances, nets = {}, {}
    for match in re.finditer(rf"^\s*([A-Za-z_]\w*)\s+{identifier}\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.group(1), plain(match.group(2).strip()), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances[name] = cell
        for pin, net in re.findall(rf"\.(\w+)\s*\(\s*{identifier}?\s*(?:\[[^\]]*\])?\s*\)", body):
            if net:
                nets.setdefault(plain(net.strip()), []).append((name, pin))
    for port in re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M):
        nets.setdefault(port, []).append(("PIN", port))
    if not instances:
        raise BreakdownError(f"{path} has no instances")
    return instances, nets


# --------------------------------------------------------------------------
# Clock network
# --------------------------------------------------------------------------

def clock_network(instances, nets, cells, ports):
    """Instances that pass a clock on: buffers and inverters, and clock gates."""
    by_instance = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            by_instance.setdefault(instance, []).append((pin, net))

    def outputs(instance):
        pins = cells[instances[instance]]["pins"]
        return [net for pin, net in by_instance.get(instance, []) if pins.get(pin) == "OUTPUT"]

    roots = [net for net, pins in nets.items() if ("PIN", net) in pins and net in ports]
    missing = [port for port in ports if port not in roots]
    if missing:
        raise BreakdownError(f"no net on clock port {', '.join(missing)}")

    buffers, gates = set(), set()
    front = list(roots)
    seen = set(front)
    while front:
        net = front.pop()
        for instance, pin in nets[net]:
            if instance == "PIN":
                continue
            cell = instances.get(instance)
            if cell not in cells:
                raise BreakdownError(f"cell {cell} of {instance} is in no LEF")
            pins = cells[cell]["pins"]
            if pins.get(pin) != "INPUT" or cells[cell]["class"] == "BLOCK":
                continue
            signal_inputs = [name for name, direction in pins.items() if direction == "INPUT"]
            if GATE.match(cell) and pin == "CLK":
                gates.add(instance)
            elif len(signal_inputs) == 1 and len(outputs(instance)) >= 1 and not FLOP.match(cell):
                buffers.add(instance)
            else:
                continue
            for output in outputs(instance):
                if output not in seen:
                    seen.add(output)
                    front.append(output)
    return buffers, gates


# --------------------------------------------------------------------------
# Breakdown
# --------------------------------------------------------------------------

def breakdown(rows, instances, cells, buffers, gates):
    power = dict.fromkeys(CLASSES, 0.0)
    count = dict.fromkeys(CLASSES, 0)
    macros = 0.0
    unmatched = 0
    listed = set()
    for instance, cell, internal, switching, leakage, total in rows:
        if cell not in cells:
            raise BreakdownError(f"cell {cell} of {instance} is in no LEF")
        if instance not in instances:
            if total > 0.0:
                raise BreakdownError(f"instance {instance} ({cell}) draws power but is not in the netlist")
            unmatched += 1
            continue
        listed.add(instance)
        kind = cells[cell]["class"]
        if kind == "BLOCK":
            macros += total
            continue
        if kind in PHYSICAL:
            if total > 0.0:
                raise BreakdownError(f"instance {instance} ({cell}) draws power but has no logic")
            continue
        if instance in buffers:
            kind = "clock tree buffers and wires"
        elif instance in gates or GATE.match(cell):
            kind = "clock gates"
        elif FLOP.match(cell):
            kind = "flops"
        else:
            kind = "other logic"
        power[kind] += internal + switching
        count[kind] += 1
        power["leakage"] += leakage
        count["leakage"] += 1
    missing = [name for name, cell in instances.items()
               if name not in listed and cells.get(cell, {}).get("class") not in PHYSICAL]
    if missing:
        raise BreakdownError(f"{len(missing)} instances of the netlist have no power in the table, first {missing[0]}")
    return power, count, macros, unmatched


def standard_cell_mw(figures):
    return figures["power_mw"] - figures["macro_power_mw"] - figures.get("pad_power_mw", 0.0)


def check_sums(power, figures, report):
    cells_mw = 1000.0 * sum(power.values())
    expected = standard_cell_mw(figures)
    if abs(cells_mw - expected) > AGREEMENT * max(expected, 1e-9):
        raise BreakdownError(f"the instances add up to {cells_mw:.3f} mW of standard cells, {report} gives {expected:.3f}")
    return cells_mw


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of a sign-off run by class.")
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("--instances", help="power/instances.tsv of the run (default: beside the report)")
    parser.add_argument("--netlist", required=True, help="the layout's DEF or flat Verilog netlist")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros, once a file")
    parser.add_argument("--clock", action="append", help="clock port (default: clk and ring_clk)")
    args = parser.parse_args()
    instances_path = args.instances or os.path.join(os.path.dirname(args.report), "power", "instances.tsv")

    try:
        figures = read_report(args.report)["figures"]
        rows = read_instances(instances_path)
        cells = read_lef(args.lef)
        reader = read_def if args.netlist.endswith(".def") else read_verilog
        instances, nets = reader(args.netlist)
        buffers, gates = clock_network(instances, nets, cells, tuple(args.clock or CLOCK_PORTS))
        power, count, macros, unmatched = breakdown(rows, instances, cells, buffers, gates)
        total_mw = check_sums(power, figures, args.report)
    except BreakdownError as error:
        print(f"FAIL  power breakdown: cannot run, {error}")
        return 1

    print(f"{'class':<30} {'cells':>7} {'mW':>9} {'share':>7}")
    for kind in CLASSES:
        mw = 1000.0 * power[kind]
        print(f"{kind:<30} {count[kind]:>7} {mw:>9.3f} {100.0 * mw / total_mw:>6.1f}%")
    print(f"{'standard cells, no macros':<30} {count['leakage']:>7} {total_mw:>9.3f} {100.0:>6.1f}%")
    # The report adds the configured power of each macro to that of its
    # Liberty view, so the two macro figures differ.
    print(f"      macros {1000.0 * macros:.3f} mW by their views, {figures['macro_power_mw']:.3f} mW in the report")
    print(f"      clock network: {len(buffers)} buffers and inverters, {len(gates)} clock gates")
    if unmatched:
        print(f"      {unmatched} instances without power and without a place in the netlist (filler, taps)")
    for kind, figure in CLASSES.items():
        print(f"FIGURE {figure} {1000.0 * power[kind]:.3f}")
    print(f"FIGURE standard_cell_mw {total_mw:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
