# ==========================================================================
# olt_final.toml
# Sign-off configuration of the final revision
# ==========================================================================

include = "signoff/olt_final.limits.toml"
design  = "build/olt_final/design.json"
patience = 3

# The layout's folder and the base's; a frozen copy can be judged with
# -D layout=FOLDER. The design file is generated with the patched sources.
# The power run and its window default to the workload; the idle figure
# takes the idle run's window with -D.
[vars]
layout     = "build/olt_final"
base       = "build/olt"
power_run  = "test=workload,seed=1"
power_from = "workload_start_ns"
power_to   = "workload_end_ns"

[files]
synth = "$layout/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# --------------------------------------------------------------------------
# Frozen against the base
# --------------------------------------------------------------------------

# Equivalence compares with the final revision's own synthesized netlist
# (files.synth); the block's boundary stays the base's.
[frozen]
start  = "$base/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision replaces the base in the same outline and pins, so the chip's floorplan and routing to the block stay valid"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/olt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/olt_shift.sdc"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "both resets are asserted asynchronously and released by a two-flop synchronizer in each domain; the ring domain's copy of the core reset passes a further two-flop synchronizer before the ring node uses it as data"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.ring_request", "u_registers.ring_acknowledge"]
reason = "request and acknowledge of the four-phase ring handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.held", "u_registers.ring_read_data", "u_registers.ring_error", "u_registers.ring_refused"]
reason = "the held ring word (write, address, data) and the read data, error and refusal stay stable while the request or acknowledge that qualifies them is high; the refusal has no reset and changes only while acknowledge is low or at the edge that raises it, and the read data and error only at that edge"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

[power]
workload = "$power_run"
from_ns  = "$power_from"
to_ns    = "$power_to"
