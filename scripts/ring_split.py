#!/usr/bin/env python3
# ==========================================================================
# ring_split.py
# Runs the ring reset-split cases and judges them
# ==========================================================================

import argparse
import collections
import concurrent.futures
import pathlib
import re
import subprocess
import sys

WORDS = ("write", "read")


def registers(include):
    names = re.findall(r"^`RING_REGISTER\((\d+), ([^)]+)\)", pathlib.Path(include).read_text(), re.M)
    ordered = [name for _, name in sorted(names, key=lambda item: int(item[0]))]
    if not ordered:
        sys.exit(f"FAIL  no registers in {include}")
    return ordered


class CoreRegisters:
    """The core flops and memories of the include, in index order, with the
    clock gates in front of each."""

    def __init__(self, include):
        text = pathlib.Path(include).read_text()
        self.gates = {int(index): name for index, name in re.findall(r"^`CORE_GATE\((\d+), ([^,)]+)\)$", text, re.M)}
        entries = []
        for line in text.splitlines():
            register = re.fullmatch(r"`CORE_REGISTER\((\d+), ([^,]+), (\d+)\)", line)
            memory = re.fullmatch(r"`CORE_MEMORY\((\d+), ([^,]+), (\d+), (\d+)\)", line)
            if register:
                entries.append((int(register.group(1)), register.group(2), None, int(register.group(3))))
            elif memory:
                entries.append((int(memory.group(1)), memory.group(2), int(memory.group(3)), int(memory.group(4))))
            elif line.startswith("`CORE_") and not line.startswith(("`CORE_GATE", "`CORE_REGISTER_COUNT")):
                sys.exit(f"FAIL  unread line in {include}: {line}")
        entries.sort()
        count = re.search(r"^`define CORE_REGISTER_COUNT (\d+)$", text, re.M)
        if not entries or not count or int(count.group(1)) != len(entries) \
                or [entry[0] for entry in entries] != list(range(len(entries))):
            sys.exit(f"FAIL  no core registers, or a gap in them, in {include}")
        self.names = [entry[1] for entry in entries]
        self.words = {entry[1]: entry[2] for entry in entries if entry[2] is not None}
        self.behind = {entry[1]: [gate for gate in self.gates if entry[3] >> gate & 1] for entry in entries}


class Simulation:
    def __init__(self, binary, block_id):
        self.binary = str(pathlib.Path(binary).resolve())
        self.block_id = block_id

    def __call__(self, case):
        """One case: (word, edge, label, late mask, partial register,
        partial bits). Returns the status, faults, differing registers and
        the log."""
        word, edge, _, late, partial, bits = case
        command = [self.binary, f"+id={self.block_id}", f"+word={word}", f"+edge={edge}"]
        if late:
            command.append(f"+late={late}")
        if partial is not None:
            command += [f"+partial={partial}", f"+partial_bits={bits:x}"]
        try:
            done = subprocess.run(command, capture_output=True, text=True, timeout=120)
        except subprocess.TimeoutExpired:
            return "ERROR", ["simulation timed out"], {}, ""
        except OSError as error:
            return "ERROR", [f"cannot run: {error}"], {}, ""
        log = done.stdout + done.stderr
        result = re.search(r"^RESULT (PASS|FAIL|SAME)[ \t]*(.*)$", log, re.M)
        if done.returncode != 0 or not result:
            return "ERROR", [f"exit {done.returncode}, no RESULT line"], {}, log
        faults = [text.strip() for text in result.group(2).split(" | ") if text.strip()]
        differ = {}
        line = re.search(r"^DIFFER (.*)$", log, re.M)
        if line and line.group(1) != "none":
            for item in line.group(1).split():
                name, mask = item.rsplit(":", 1)
                differ[name] = int(mask, 16)
        return result.group(1), faults, differ, log


def summary(faults):
    """Faults of the reads of ID gathered by what went wrong."""
    reads = collections.OrderedDict()
    others = []
    for fault in faults:
        match = re.fullmatch(r"ID read (\d+): (.*)", fault)
        if match:
            reads.setdefault(match.group(2), []).append(match.group(1))
        else:
            others.append(fault)
    for text, numbers in reads.items():
        label = "ID read" if len(numbers) == 1 else "ID reads"
        others.append(f"{label} {','.join(numbers)}: {text}")
    return "; ".join(others)


def bit_list(mask):
    return [bit for bit in range(mask.bit_length()) if mask >> bit & 1]


def splits(word, edge, names, differ, words=None):
    """The splits at one edge. A register or bit that holds the same value
    in both runs would repeat the all-early or all-late case, so only those
    that differ are split. The bits of a memory are its words."""
    count = len(names)
    cases = []
    for index, name in enumerate(names):
        if name not in differ:
            continue
        alone = "".join("1" if bit == index else "0" for bit in range(count))
        others = "".join("0" if bit == index else "1" for bit in range(count))
        cases.append((word, edge, f"{name} late", alone, None, 0))
        cases.append((word, edge, f"{name} early", others, None, 0))
        bits = bit_list(differ[name])
        part = "word " if words and name in words else ""
        if len(bits) > 1:
            for bit in bits:
                cases.append((word, edge, f"{name}[{part}{bit}] late", "0" * count, index, 1 << bit))
                cases.append((word, edge, f"{name}[{part}{bit}] early", others, index, differ[name] & ~(1 << bit)))
    return cases


def gate_splits(word, edge, core, differ):
    """A clock gate whose enable is low but for the reset, and that misses
    the reset, holds every flop behind it, so those flops go late together.
    A gate with fewer than two differing flops behind it repeats a single
    split, and one that holds all of them repeats the all-late case."""
    cases = []
    seen = set()
    for gate, gate_name in sorted(core.gates.items()):
        members = {name for name in core.names if gate in core.behind[name]}
        differing = frozenset(members & set(differ))
        if len(differing) < 2 or differing == set(differ) or differing in seen:
            continue
        seen.add(differing)
        late = "".join("1" if name in members else "0" for name in core.names)
        cases.append((word, edge, f"clock gate {gate_name} late", late, None, 0))
    return cases


def main():
    parser = argparse.ArgumentParser(description="Run every reset-split case of the ring node and the register "
                                                 "file and judge them.")
    parser.add_argument("binary")
    parser.add_argument("--registers", required=True)
    parser.add_argument("--core-registers", required=True)
    parser.add_argument("--id", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    names = registers(arguments.registers)
    core = CoreRegisters(arguments.core_registers)
    simulate = Simulation(arguments.binary, arguments.id)
    out = pathlib.Path(arguments.out)
    (out / "logs").mkdir(parents=True, exist_ok=True)
    for old in (out / "logs").glob("*.log"):
        old.unlink()
    print(f"{len(names)} ring-clock registers: {' '.join(names)}")
    print(f"{len(core.names) - len(core.words)} core registers and {len(core.words)} memories take the core reset, "
          f"behind {len(core.gates)} clock gates")

    # Ring edges, without a reset first to find each word's answer time
    results = []
    whole = []
    for word in WORDS:
        case = (word, -1, "", "", None, 0)
        outcome = simulate(case)
        results.append((case, outcome))
        cycles = re.search(r"^ANSWER_CYCLES (\d+)", outcome[3], re.M)
        if outcome[0] != "PASS" or not cycles:
            continue
        last = int(cycles.group(1)) + 1
        print(f"{word}: answered {cycles.group(1)} ring cycles after it is sent, E from +0 to +{last}")
        for edge in range(last + 1):
            whole.append((word, edge, "all early", "0" * len(names), None, 0))
            whole.append((word, edge, "all late", "1" * len(names), None, 0))

    # Core edges, from the first clk edge after the swept read's request
    # rises to the edge that raises its acknowledge
    core_whole = []
    case = ("core", -1, "", "", None, 0)
    outcome = simulate(case)
    results.append((case, outcome))
    request = re.search(r"^REQUEST_EDGE (\d+)", outcome[3], re.M)
    acknowledge = re.search(r"^ACKNOWLEDGE_EDGE (\d+)", outcome[3], re.M)
    first = int(request.group(1)) if request else 0
    if outcome[0] == "PASS" and request and acknowledge and int(acknowledge.group(1)) >= first:
        last = int(acknowledge.group(1))
        print(f"core: the swept read's request rises before clk edge {first} and its acknowledge at edge {last}, "
              f"k from +0 to +{last - first}")
        for edge in range(first, last + 1):
            core_whole.append(("core", edge, "all early", "0" * len(core.names), None, 0))
            core_whole.append(("core", edge, "all late", "1" * len(core.names), None, 0))

    # All registers early and all late, then the splits of those that differ
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        outcomes = list(pool.map(simulate, whole + core_whole))
        results += zip(whole + core_whole, outcomes)
        parts = []
        for case, outcome in zip(whole + core_whole, outcomes):
            if case[2] != "all early":
                continue
            if case[0] == "core":
                parts += splits(case[0], case[1], core.names, outcome[2], core.words)
                parts += gate_splits(case[0], case[1], core, outcome[2])
            else:
                parts += splits(case[0], case[1], names, outcome[2])
        results += zip(parts, pool.map(simulate, parts))

    table = ["word\tedge\tsplit\tresult\tanswer\tdiffer\tfaults"]
    failed = []
    counts = collections.Counter()
    for (word, edge, label, *_), (status, faults, differ, log) in results:
        if edge < 0:
            place = "without a reset"
        elif word == "core":
            place = f"k=+{edge - first}"
        else:
            place = f"E=+{edge}"
        family = "core edges" if word == "core" else "ring edges"
        counts[family, "cases"] += 1
        differing = " ".join(f"{name}:{mask:x}" for name, mask in differ.items())
        answer = re.search(r"^SWEPT_ANSWER (\w+)", log, re.M)
        answer = answer.group(1) if answer else ""
        table.append(f"{word}\t{place}\t{label}\t{status}\t{answer}\t{differing}\t{summary(faults)}")
        if status not in ("PASS", "SAME"):
            counts[family, "failed"] += 1
            case = " ".join(part for part in (word, place, label) if part)
            (out / "logs" / f"{re.sub(r'[^A-Za-z0-9]+', '_', case).strip('_')}.log").write_text(log)
            failed.append(f"{case}: {summary(faults)}")
    (out / "cases.tsv").write_text("\n".join(table) + "\n")

    for line in failed:
        print(f"FAIL  {line}")
    for family in ("ring edges", "core edges"):
        print(f"{family}: {counts[family, 'failed']} of {counts[family, 'cases']} cases failed")
    verdict = "FAIL" if failed or not whole or not core_whole else "PASS"
    print(f"RING SPLIT {verdict}: {len(failed)} of {len(results)} cases failed (table in {out / 'cases.tsv'})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
