# ==========================================================================
# power_activity.tcl
# Power of the placed design from a simulated activity window
# ==========================================================================

source flow/settings.tcl

# Typical corner, as the sign-off power figures
set liberty_files [lmap file $liberty_files { string map {_SS_ _TT_} $file }]
open_stage $::env(POWER_DATABASE)
estimate_parasitics -placement

# The dump counts in picoseconds, the bench's figures in nanoseconds.
read_vcd -scope $::env(POWER_SCOPE) -nets \
  -begin_time [expr {$::env(POWER_BEGIN_NS) * 1000}] \
  -end_time   [expr {$::env(POWER_END_NS) * 1000}] \
  $::env(POWER_VCD)

report_power -digits 4
report_power -format json -digits 4 > $::env(POWER_JSON)
