#!/usr/bin/env python3
# ==========================================================================
# core_registers.py
# Lists the core flops that the core reset reaches
# ==========================================================================

import argparse
import pathlib
import re
import sys

from ring_registers import flattened

FLOPS       = ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce")
ASYNC_FLOPS = ("$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre")
LATCHES     = ("$dlatch", "$adlatch", "$dlatchsr")


def fail(text):
    sys.exit(f"FAIL  {text}")


def parameter(cell, name):
    value = cell["parameters"].get(name, "0")
    return int(value, 2) if isinstance(value, str) else int(value)


class Netlist:
    """Drivers of every net bit, and the combinational cones behind them."""

    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        self.driver[bit] = name
        self.memory_reads = {name for name, cell in self.cells.items()
                             if cell["type"] == "$memrd_v2" and not parameter(cell, "CLK_ENABLE")}

    def state(self, name):
        """Cells whose outputs end a combinational cone."""
        kind = self.cells[name]["type"]
        if kind.startswith("$mem"):
            return name not in self.memory_reads
        return kind in FLOPS + ASYNC_FLOPS + LATCHES

    def cone(self, bits):
        """Net bits and state cells behind the given bits, through
        combinational cells only. A memory read without a clock passes its
        address and enable, and its contents end the cone."""
        seen = set()
        states = set()
        work = [bit for bit in bits if isinstance(bit, int)]
        while work:
            bit = work.pop()
            if bit in seen:
                continue
            seen.add(bit)
            name = self.driver.get(bit)
            if name is None:
                continue
            if self.state(name):
                states.add(name)
                continue
            cell = self.cells[name]
            directions = cell.get("port_directions", {})
            for pin, pin_bits in cell["connections"].items():
                if directions.get(pin) == "input":
                    work += [item for item in pin_bits if isinstance(item, int)]
        return seen, states

    def name_of(self, bit):
        """The innermost named net on a bit."""
        names = [name for name, net in self.module["netnames"].items()
                 if bit in net["bits"] and not name.startswith("$")]
        return max(names, key=lambda name: (name.count("."), name)) if names else f"bit {bit}"


def variable(cell, kind):
    """Hierarchical name of the variable that a flop drives. The reader
    names each flop after its variable, so another name is an error."""
    match = re.fullmatch(r"(.*?)\$driver\$(.+)", cell)
    if not match:
        fail(f"core flop {cell} ({kind}) names no variable")
    return match.group(1) + match.group(2)


def main():
    parser = argparse.ArgumentParser(description="Write the core flops whose inputs the core reset reaches as "
                                                 "CORE_REGISTER and CORE_MEMORY lines.")
    parser.add_argument("sources", nargs="+")
    parser.add_argument("--top", default="olt")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--other-clock", default="ring_clk")
    parser.add_argument("--reset", default="u_core_reset.reset")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    module = flattened(arguments.sources, arguments.top)
    netlist = Netlist(module)
    for port in (arguments.clock, arguments.other_clock):
        if port not in module["ports"]:
            fail(f"no port {port} on {arguments.top}")
    clock_bit = module["ports"][arguments.clock]["bits"][0]
    other_bit = module["ports"][arguments.other_clock]["bits"][0]
    net = module["netnames"].get(arguments.reset)
    if net is None or len(net["bits"]) != 1:
        fail(f"no one-bit net {arguments.reset}")
    reset_bit = net["bits"][0]
    source = netlist.driver.get(reset_bit)
    if source is None or netlist.cells[source]["type"] not in ASYNC_FLOPS:
        fail(f"{arguments.reset} is not driven by an asynchronous flop")

    # Clock of each state cell
    # A gated clock is the root clock through combinational cells and the
    # latches of the clock gates, so the cone of a clock pin holds the root
    # port and the gate latches.
    latch_reached = {}
    clock_cache = {}

    def clock_of(cell):
        bits = tuple(cell["connections"]["CLK"])
        if bits not in clock_cache:
            seen, states = netlist.cone(bits)
            latches = {name for name in states if netlist.cells[name]["type"] in LATCHES}
            others = states - latches
            if others:
                fail(f"clock net {netlist.name_of(bits[0])} comes from a flop: {sorted(others)}")
            clock_cache[bits] = (clock_bit in seen, other_bit in seen, latches)
        return clock_cache[bits]

    def reached(cell, pins):
        bits = [bit for pin in pins for bit in cell["connections"].get(pin, [])]
        seen, _ = netlist.cone(bits)
        return reset_bit in seen

    for name, cell in netlist.cells.items():
        if cell["type"] in LATCHES:
            latch_reached[name] = reached(cell, ("D", "SET", "CLR", "ARST"))

    registers = {}
    memories = {}
    skipped = []
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind in LATCHES or netlist.state(name) is False or "CLK" not in cell["connections"]:
            continue
        if kind == "$memrd_v2" and not parameter(cell, "CLK_ENABLE"):
            continue
        core, other, latches = clock_of(cell)
        if not core:
            continue
        if other:
            fail(f"{name} is clocked from both {arguments.clock} and {arguments.other_clock}")
        if kind in ASYNC_FLOPS:
            if "olt_reset_synchronizer" not in cell["attributes"].get("src", ""):
                fail(f"asynchronous flop {name} ({kind}) outside the reset synchronizers")
            continue
        if not parameter(cell, "CLK_POLARITY"):
            skipped.append(f"{name} on the falling edge")
            continue
        inputs = [pin for pin, direction in cell["port_directions"].items() if direction == "input" and pin != "CLK"]
        gate_reached = any(latch_reached[latch] for latch in latches)
        if not reached(cell, inputs) and not gate_reached:
            continue
        gates = sorted(netlist.name_of(netlist.cells[latch]["connections"]["Q"][0]).rsplit(".", 1)[0]
                       for latch in latches)
        if kind.startswith("$mem"):
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            entry = memories.setdefault(memory, set())
            entry.update(gates)
        elif kind in FLOPS:
            entry = registers.setdefault(variable(name, kind), set())
            entry.update(gates)
        else:
            fail(f"{kind} {name} on the core clock cannot be split")

    # A latch outside the clock gates would need a split of its own
    gate_latches = {latch for _, _, latches in clock_cache.values() for latch in latches}
    for name, hit in latch_reached.items():
        if hit and name not in gate_latches:
            latch = netlist.name_of(netlist.cells[name]["connections"]["Q"][0])
            fail(f"latch {latch} takes {arguments.reset} and cannot be split")

    if not registers:
        fail(f"no core flop takes {arguments.reset}")
    for text in skipped:
        print(f"not split: {text}")

    # Memories are split whole or word by word, never bit by bit
    sizes = {}
    for memory in memories:
        info = module.get("memories", {}).get(memory)
        if info is None:
            fail(f"memory {memory} has no size")
        if int(info["start_offset"]) != 0:
            fail(f"memory {memory} starts at word {info['start_offset']}")
        sizes[memory] = int(info["size"])

    all_gates = sorted({gate for gates in list(registers.values()) + list(memories.values()) for gate in gates})
    gate_index = {gate: index for index, gate in enumerate(all_gates)}
    entries = sorted(registers.items()) + sorted(memories.items())

    lines = [
        "// Core flops that the core reset reaches, written by scripts/core_registers.py",
        f"`define CORE_REGISTER_COUNT {len(entries)}",
    ]
    lines += [f"`CORE_GATE({index}, {gate})" for gate, index in gate_index.items()]
    for index, (name, gates) in enumerate(entries):
        mask = sum(1 << gate_index[gate] for gate in gates)
        if name in sizes:
            lines.append(f"`CORE_MEMORY({index}, {name}, {sizes[name]}, {mask})")
        else:
            lines.append(f"`CORE_REGISTER({index}, {name}, {mask})")
    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"{len(registers)} registers and {len(memories)} memories on {arguments.clock} take {arguments.reset}, "
          f"behind {len(all_gates)} clock gates")
    for memory in sorted(memories):
        print(f"memory {memory} ({sizes[memory]} words): split whole and by word, not by bit")


if __name__ == "__main__":
    main()
