# ==========================================================================
# finish.tcl
# Filler, final database and netlist
# ==========================================================================

source flow/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/eco.odb modes
file mkdir $build_dir/reports

# --------------------------------------------------------------------------
# Filler
# --------------------------------------------------------------------------

# Plain fillers only: decap cells added after routing can break the
# spacing to the wires over them.
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement $fillers
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Final database
# --------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and the DEF are
# written here, and the extracted timing has a script of its own.
save_stage final
write_verilog -remove_cells [concat $fillers $tap_cell] $build_dir/final.v

drt::check_drc -output_file $build_dir/reports/final_drc.rpt
check_antennas -report_file $build_dir/reports/final_antennas.txt
