# ==========================================================================
# handoff_sdc.tcl
# One mode's constraints written out on the finished layout
# ==========================================================================

source flow/settings.tcl
set_thread_count $::env(THREADS)
set handoff_dir $::env(HANDOFF)
set level       $::env(LEVEL)
set mode        $::env(MODE)

foreach lef $lef_files { read_lef $lef }
foreach lib $liberty_files { read_liberty $lib }
read_def $build_dir/final.def
source $platform/setRC.tcl
read_spef $handoff_dir/${level}_SS.spef

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival,
# found here at SS. The written file names that register's clock pin and
# holds every delay, port and clock as plain values.
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
write_sdc -digits 4 $handoff_dir/${level}_$mode.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
