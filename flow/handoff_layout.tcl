# ==========================================================================
# handoff_layout.tcl
# Netlist, LEF abstract and parasitics of a finished layout
# ==========================================================================

source flow/settings.tcl
set_thread_count $::env(THREADS)
set handoff_dir $::env(HANDOFF)
set level       $::env(LEVEL)
file mkdir $handoff_dir

foreach lef $lef_files { read_lef $lef }
foreach lib $liberty_files { read_liberty $lib }
read_def $build_dir/final.def

# --------------------------------------------------------------------------
# Netlist and abstract
# --------------------------------------------------------------------------

set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
write_verilog -remove_cells [concat $fillers $tap_cell] $handoff_dir/$level.v
write_abstract_lef $handoff_dir/$level.lef

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The via resistances come from the kit's setRC.tcl, because the technology
# LEF has none and the extraction rules leave them out.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The kit's rules hold a single process corner, so every corner's file
# carries the same resistance and capacitance.
foreach corner {SS TT FF} {
  write_spef $handoff_dir/${level}_$corner.spef
}
