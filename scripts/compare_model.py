#!/usr/bin/env python3
# ==========================================================================
# compare_model.py
# Timing model's port arcs against the block's own timing
# ==========================================================================

import argparse
import bisect
import csv
import re
import sys

GROUPS = {
    ("input", "max"): ("setup_rising", False, "constraint"),
    ("input", "min"): ("hold_rising", False, "constraint"),
    ("output", "max"): ("rising_edge", False, "cell"),
    ("output", "min"): ("rising_edge", True, "cell"),
}


class LibertyError(Exception):
    pass


def parse_liberty(path):
    """Templates and, per pin, its capacitance and its timing groups with their tables."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")

    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\((\w+)\)\s*\{(.*?)\}", text, flags=re.S):
        indexes = [[float(value) for value in index.split(",")]
                   for index in re.findall(r'index_\d\s*\(\s*"([^"]*)"\s*\)', body)]
        templates[name] = indexes

    pins = {}
    for match in re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        body = block_at(text, match.end() - 1)
        head = body.split("timing", 1)[0]
        capacitance = {}
        for transition in ("rise", "fall"):
            found = (re.search(rf"\n\s*{transition}_capacitance\s*:\s*([-0-9.eE]+)", head)
                     or re.search(r"\n\s*capacitance\s*:\s*([-0-9.eE]+)", head))
            capacitance[transition] = float(found.group(1)) if found else 0.0
        arcs = []
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            group = block_at(body, timing.end() - 1)
            attributes = dict(re.findall(r'\n\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', group))
            tables = {}
            for kind, template, values in re.findall(r'(\w+)\s*\((\w+)\)\s*\{\s*values\s*\(([^)]*)\)', group):
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
                if template == "scalar":
                    tables[kind] = ([], rows)
                elif template not in templates:
                    raise LibertyError(f"{path}: table {kind} of pin {match.group(1)} names unknown template {template}")
                else:
                    tables[kind] = (templates[template], rows)
            arcs.append((attributes, tables))
        pins[match.group(1)] = (capacitance, arcs)
    if not pins:
        raise LibertyError(f"{path}: no pin groups")
    return pins


def block_at(text, open_brace):
    depth = 0
    for position in range(open_brace, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:position]
    raise LibertyError("unbalanced braces")


def interpolate(index, values, point):
    """Linear in each index, extrapolated past the ends, as OpenSTA does."""
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, point), 1), len(index) - 1)
    lower = upper - 1
    weight = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + weight * (values[upper] - values[lower])


def lookup(table, points):
    indexes, rows = table
    if not indexes:
        return rows[0][0]
    if len(indexes) == 1:
        return interpolate(indexes[0], rows[0], points[0])
    column = [interpolate(indexes[1], row, points[1]) for row in rows]
    return interpolate(indexes[0], column, points[0])


def read_sdc(path):
    """Output loads and the design-wide early and late derates."""
    loads = {}
    derates = {"early": 1.0, "late": 1.0}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set_load -pin_load (\S+) \[get_ports \{(.*)\}\]", line)
            if match:
                loads[match.group(2)] = float(match.group(1))
            match = re.match(r"set_timing_derate (?:-cell_delay )?-(early|late) (\S+)$", line.strip())
            if match:
                derates[match.group(1)] = float(match.group(2))
    return loads, derates


def model_figure(pin, row, load):
    capacitance, arcs = pin
    group, early, kind = GROUPS[(row["direction"], row["side"])]
    for attributes, tables in arcs:
        if attributes.get("related_pin") != row["clock"] or attributes.get("timing_type") != group:
            continue
        if ("sdf_cond" in attributes) != early:
            continue
        name = f"{row['transition']}_constraint" if kind == "constraint" else f"cell_{row['transition']}"
        if name not in tables:
            return None
        # Zero slew at the clock and data ports, as the SDC without drivers gives.
        # An output pin's capacitance is the block's own load on the port net,
        # and the delay tables count it in, as the timer reading the model does.
        if kind == "cell":
            return lookup(tables[name], [0.0, load + capacitance[row["transition"]]])
        return lookup(tables[name], [0.0, 0.0])
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare a timing model's port arcs with the block's own port timing.")
    parser.add_argument("liberty", help="timing model of the block")
    parser.add_argument("block", help="port figures of the block (handoff_block.tcl)")
    parser.add_argument("sdc", help="SDC that both were timed with, for the output loads")
    parser.add_argument("--tolerance-ps", type=float, default=3.0)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    parser.add_argument("--capacitance", help="the block's own port capacitances (handoff_block.tcl), "
                        "to compare with the model's pin capacitances")
    parser.add_argument("--tolerance-ff", type=float, default=0.01)
    parser.add_argument("--summary", help="write one summary line per kind of arc to this file")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        pins = parse_liberty(args.liberty)
        loads, derates = read_sdc(args.sdc)
        with open(args.block) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        capacitances = []
        if args.capacitance:
            with open(args.capacitance) as handle:
                capacitances = [(row["port"], row["direction"], float(row["max_ff"]))
                                for row in csv.DictReader(handle, delimiter="\t")]
            if not capacitances:
                raise ValueError(f"no port capacitances in {args.capacitance}")
    except (OSError, LibertyError, ValueError, KeyError) as error:
        print(f"FAIL  model comparison: cannot run, {error}")
        return 1
    if not rows:
        print(f"FAIL  model comparison: no port figures in {args.block}")
        return 1

    kinds = {}
    misses = []
    for row in rows:
        port = row["port"]
        if port not in pins:
            misses.append(f"{port}: no pin in the model")
            continue
        load = loads.get(port, 0.0)
        if row["direction"] == "output" and port not in loads:
            misses.append(f"{port}: no load in the SDC")
            continue
        model = model_figure(pins[port], row, load)
        # The model's delay arcs carry no derate, and the top's derate acts on
        # them as on any cell. Its setup and hold arcs carry the block's.
        if model is not None and row["direction"] == "output":
            model *= derates["late" if row["side"] == "max" else "early"]
        block = float(row["figure_ps"])
        kind = (row["direction"], row["side"])
        if model is None:
            misses.append(f"{port} {row['transition']} {row['side']} to {row['clock']}: no arc in the model")
            continue
        difference = model - block
        allowed = max(args.tolerance_ps, args.tolerance_pct / 100.0 * abs(block))
        entry = kinds.setdefault(kind, {"count": 0, "worst": 0.0, "port": "", "misses": 0})
        entry["count"] += 1
        if abs(difference) > abs(entry["worst"]):
            entry["worst"] = difference
            entry["port"] = f"{port} {row['transition']}"
        if abs(difference) > allowed:
            entry["misses"] += 1
            misses.append(f"{port} {row['transition']} {row['side']} to {row['clock']}: "
                          f"model {model:.2f} ps, block {block:.2f} ps, off by {difference:+.2f}")

    # The model's pin capacitance is what the top's timer loads the driving
    # net with (input) or adds to the top's load (output): the larger of its
    # rise and fall figures against the port net's larger figure.
    if capacitances:
        worst = (0.0, "")
        capacitance_misses = 0
        for port, direction, block in capacitances:
            if port not in pins:
                misses.append(f"{port}: no pin in the model")
                continue
            model = max(pins[port][0].values())
            difference = model - block
            if abs(difference) > abs(worst[0]):
                worst = (difference, port)
            if abs(difference) > args.tolerance_ff:
                capacitance_misses += 1
                misses.append(f"{port} ({direction}) capacitance: model {model:.4f} fF, block {block:.4f} fF, "
                              f"off by {difference:+.4f}")
        print(f"      {'pin capacitance':24s} {len(capacitances):5d} pins, worst {worst[0]:+7.4f} fF ({worst[1]}), "
              f"{capacitance_misses} beyond {args.tolerance_ff:g} fF")

    names = {("input", "max"): "setup", ("input", "min"): "hold",
             ("output", "max"): "clock to output, late", ("output", "min"): "clock to output, early"}
    lines = []
    for kind in sorted(kinds):
        entry = kinds[kind]
        line = (f"{args.label}\t{names[kind]}\t{entry['count']}\t{entry['worst']:+.2f}\t{entry['port']}\t{entry['misses']}")
        lines.append(line)
        print(f"      {names[kind]:24s} {entry['count']:5d} arcs, worst {entry['worst']:+7.2f} ps ({entry['port']}), "
              f"{entry['misses']} beyond tolerance")
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    for miss in misses[:20]:
        print(f"      {miss}")
    tolerance = f"{args.tolerance_ps:g} ps"
    if args.tolerance_pct:
        tolerance += f" or {args.tolerance_pct:g}%, whichever is larger"
    checked = f"{len(rows)} port figures (tolerance {tolerance})"
    if capacitances:
        checked += f" and {len(capacitances)} pin capacitances (tolerance {args.tolerance_ff:g} fF)"
    if misses:
        print(f"FAIL  model comparison {args.label}: {len(misses)} misses among {checked}")
        return 1
    print(f"PASS  model comparison {args.label}: no miss among {checked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
