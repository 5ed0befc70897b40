#!/usr/bin/env python3
# ==========================================================================
# floorplan_frame.py
# Floorplan DEF without logic, for a later revision
# ==========================================================================

# Keeps outline, rows, tracks, pins, blockages and the macros' places of a
# floorplan DEF, and drops the standard cells and nets, which belong to the
# netlist of the revision that wrote it.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()

kept = []
section = None
entry = []
macros = 0
for line in lines:
    word = line.split()[0] if line.split() else ""
    if section is None and word in ("COMPONENTS", "NETS", "SPECIALNETS"):
        section = word
        components = []
        continue
    if section is not None:
        if line.startswith(f"END {section}"):
            if section == "COMPONENTS":
                kept.append(f"COMPONENTS {len(components)} ;")
                kept.extend(components)
                kept.append("END COMPONENTS")
            section = None
            continue
        if section == "COMPONENTS":
            entry.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                entry = []
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                if not match:
                    sys.exit(f"floorplan_frame: unparsed component: {text}")
                if match.group(2).startswith("fakeram"):
                    if "FIXED" not in text:
                        sys.exit(f"floorplan_frame: macro {match.group(1)} is not fixed")
                    components.append(text)
                    macros += 1
        continue
    kept.append(line)

if section is not None:
    sys.exit(f"floorplan_frame: no END {section}")
for needed in ("DIEAREA", "ROW", "TRACKS", "PINS"):
    if not any(line.startswith(needed) for line in kept):
        sys.exit(f"floorplan_frame: no {needed} in {source}")
if macros != 16:
    sys.exit(f"floorplan_frame: {macros} macros, expected 16")

open(target, "w").write("\n".join(kept) + "\n")
print(f"floorplan_frame: {macros} macros, {sum(l.startswith('ROW') for l in kept)} rows kept")
