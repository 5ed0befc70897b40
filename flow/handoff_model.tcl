# ==========================================================================
# handoff_model.tcl
# Liberty timing model of one mode at one corner
# ==========================================================================

source flow/settings.tcl
set_thread_count $::env(THREADS)
set handoff_dir $::env(HANDOFF)
set level       $::env(LEVEL)
set mode        $::env(MODE)
set corner      $::env(CORNER)

set model [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]

# Only this corner's libraries are loaded. With several corners in one
# session the fast model takes the slow clock-to-output and hides hold
# misses at the top.
set corner_libraries [lmap lib $liberty_files { string map [list _SS_ _${corner}_] $lib }]

foreach lef $lef_files { read_lef $lef }
foreach lib $corner_libraries { read_liberty $lib }
read_def $build_dir/final.def
set design [[ord::get_db_block] getName]
source $platform/setRC.tcl
read_spef $handoff_dir/${level}_$corner.spef

# --------------------------------------------------------------------------
# Constraints without drivers
# --------------------------------------------------------------------------

# The hand-off SDC less its set_driving_cell lines. A driver on the clock
# port would enter every arc of the model, and the top adds its own.
set model_sdc $handoff_dir/work/${level}_${mode}_model.sdc
file mkdir [file dirname $model_sdc]
set source [open $handoff_dir/${level}_$mode.sdc]
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} { puts $target $line }
}
close $source
close $target
read_sdc $model_sdc

# --------------------------------------------------------------------------
# Model
# --------------------------------------------------------------------------

write_timing_model -library_name $model -cell_name $design $handoff_dir/$model.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
