#!/usr/bin/env python3
# ==========================================================================
# gds.py
# Final GDS from the routed DEF and the cell layouts
# ==========================================================================

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream the routed DEF to GDS with the cells' own layouts.")
parser.add_argument("def_file", type=Path)
parser.add_argument("gds_file", type=Path)
parser.add_argument("--top", default="olt")
parser.add_argument("--allow-empty", default=r"fakeram.*",
                    help="cells that may have no layout (the SRAMs are abstracts only)")
args = parser.parse_args()

platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
lef_files = [platform / "lef" / name for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x32.lef")]
gds_files = [platform / "gds" / name for name in (
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_R_220121a.gds")]

# --------------------------------------------------------------------------
# Routed design
# --------------------------------------------------------------------------

# The platform's technology gives the layer map. Its LEF paths count from
# the DEF's folder, so they are given here in full, or the signal vias
# would be lost with a warning only.
technology = db.Technology()
technology.load(str(platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [str(path) for path in lef_files]
lefdef.read_lef_with_def = False

# The cells come in empty and take their drawn layout from the kit's GDS
# below, never their LEF abstract.
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(str(args.def_file), options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# --------------------------------------------------------------------------
# Cell layouts
# --------------------------------------------------------------------------

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in gds_files:
    layout.read(str(path), merge)

# Only what the design places stays.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        cell.ghost_cell = False
        if not re.fullmatch(args.allow_empty, cell.name):
            empty.append(cell.name)
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------

args.gds_file.parent.mkdir(parents=True, exist_ok=True)
save = db.SaveLayoutOptions()
save.format = "GDS2"

# No write time in the header, so that a rebuild gives the same bytes
save.gds2_write_timestamps = False
layout.write(str(args.gds_file), save)
print(f"gds: wrote {args.gds_file}, {layout.cells()} cells, top {top.name}")
