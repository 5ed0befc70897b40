# ==========================================================================
# synth.tcl
# Synthesis of olt at the slow corner
# ==========================================================================

set top       olt
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/olt"}]
set reports   $build_dir/reports
file mkdir $reports

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

foreach flavor {LVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
flow_source $platform/setRC.tcl

# DFFHQx4 has no scan twin, and the scan flops come in after the floorplan.
# The small cells crowd the pins of M1 and M2.
set_dont_use {DFFHQx4_* DFFL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

# Registers keep their names and their number, so that the register-level
# checks of the RTL still find them in the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n ring_rst_n
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Modules are kept only to name each cell after its unit; logic is still
# optimized across them.
set_keep_hierarchy -all -across

set sources [expr {[info exists ::env(SYNTH_RTL)] ? $::env(SYNTH_RTL) : "rtl/*.sv"}]
read_slang -top $top [lsort [glob {*}$sources]]
read_sdc -read_dir /opt/signoff constraints/olt_func.sdc

# Synthesis aims 5% past the layout's late derates, which leaves room for
# the wires and repairs of placement at about 1% of area.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -cell_delay 1.15 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

# The stages of synthesis go with the hints, so that the equivalence check
# follows each step (seconds in place of minutes on this design).
synthesize -stages $build_dir/stages

write_netlist -flat -paths $build_dir/synth.v
write_netlist $build_dir/synth_hier.v
write_hints $build_dir/hints
write_register_record -flat $reports/synth_registers.tsv

report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt

# --------------------------------------------------------------------------
# Cells by unit
# --------------------------------------------------------------------------

# The flat netlist names every cell after its instance path.
set units {}
set netlist [open $build_dir/synth.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z0-9_]+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
  set unit [expr {[string first . $name] < 0 ? "(top)" : [lindex [split $name .] 0]}]
  set kind other
  if {[regexp {^(DFF|SDF)} $cell]} { set kind flops }
  if {[regexp {^ICG} $cell]} { set kind gates }
  if {[regexp {^fakeram} $cell]} { set kind macros }
  dict incr units $unit,$kind
  dict incr units $unit,cells
  dict incr units total,$kind
  dict incr units total,cells
  if {[string match *_SL $cell]} { dict incr units total,slvt }
}
close $netlist

set table [open $reports/synth_units.txt w]
puts $table [format "%-28s %8s %8s %8s %8s" unit cells flops gates macros]
set names [lsort -unique [lmap key [dict keys $units] { lindex [split $key ,] 0 }]]
foreach unit [concat [lsearch -all -inline -not $names total] total] {
  set row [lmap kind {cells flops gates macros} {
    expr {[dict exists $units $unit,$kind] ? [dict get $units $unit,$kind] : 0}
  }]
  puts $table [format "%-28s %8d %8d %8d %8d" $unit {*}$row]
}
set slvt [expr {[dict exists $units total,slvt] ? [dict get $units total,slvt] : 0}]
puts $table [format "SLVT share %.1f%%" [expr {100.0 * $slvt / [dict get $units total,cells]}]]
close $table
