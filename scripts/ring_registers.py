#!/usr/bin/env python3
# ==========================================================================
# ring_registers.py
# Lists the ring-clock registers of the RTL as an include
# ==========================================================================

import argparse
import json
import pathlib
import re
import subprocess
import sys
import tempfile


def flattened(sources, top):
    """The flattened module of the RTL, as yosys writes it in JSON."""
    with tempfile.TemporaryDirectory() as folder:
        netlist = pathlib.Path(folder) / "design.json"
        script = (f"read_slang --ignore-assertions --top {top} {' '.join(sources)}; "
                  f"proc; flatten; opt_clean; write_json {netlist}")
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0 or not netlist.is_file():
            sys.exit(f"FAIL  yosys could not read the RTL:\n{run.stdout}{run.stderr}")
        design = json.loads(netlist.read_text())
    module = design["modules"].get(top)
    if module is None:
        sys.exit(f"FAIL  no module {top}")
    return module


def elaborate(sources, top, clock):
    """Flops and memories of the flattened design whose clock is the top
    port, each as (cell name, cell type)."""
    module = flattened(sources, top)
    if clock not in module["ports"]:
        sys.exit(f"FAIL  no port {clock} on {top}")
    clock_bit = module["ports"][clock]["bits"][0]

    clocked = []
    for name, cell in module["cells"].items():
        pins = cell["connections"]
        if any(pins.get(pin) == [clock_bit] for pin in ("CLK", "RD_CLK", "WR_CLK")):
            clocked.append((name, cell["type"]))
    return clocked


def register_name(cell, kind):
    """Hierarchical name of the variable that the flop drives. The reader
    names each flop after its variable, so another name is an error."""
    if not re.search(r"dff|dlatch", kind):
        sys.exit(f"FAIL  {kind} {cell} on the ring clock cannot be split")
    match = re.fullmatch(r"(.*?)\$driver\$(.+)", cell)
    if not match:
        sys.exit(f"FAIL  ring-clock flop {cell} names no variable")
    return match.group(1) + match.group(2)


def main():
    parser = argparse.ArgumentParser(description="Write the ring-clock registers of the RTL as RING_REGISTER lines.")
    parser.add_argument("sources", nargs="+")
    parser.add_argument("--top", default="olt")
    parser.add_argument("--clock", default="ring_clk")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    clocked = elaborate(arguments.sources, arguments.top, arguments.clock)
    names = sorted({register_name(cell, kind) for cell, kind in clocked})
    if not names:
        sys.exit(f"FAIL  no register on {arguments.clock} in {arguments.top}")

    lines = [
        "// Ring-clock registers of the RTL, written by scripts/ring_registers.py",
        f"`define RING_REGISTER_COUNT {len(names)}",
    ]
    lines += [f"`RING_REGISTER({index}, {name})" for index, name in enumerate(names)]
    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"{len(names)} registers on {arguments.clock}: {' '.join(names)}")


if __name__ == "__main__":
    main()
