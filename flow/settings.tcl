# ==========================================================================
# settings.tcl
# Libraries, layers and wire values of the layout stages
# ==========================================================================

set design    olt
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/olt"}]
set sdc_file  constraints/olt_func.sdc

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# --------------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set site     asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram7_256x32.lef]

# Slow corner, 0.63 V and 100 C, the macros last
set liberty_files {}
foreach flavor {LVT RVT} {
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
}
lappend liberty_files $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib

# Fast corner, for hold from the clock tree on. The SRAMs have a typical
# view only, which serves both corners.
set fast_liberty_files [lmap lib $liberty_files { string map {_SS_ _FF_} $lib }]

# Repair may size the scan flops but adds no flops, gates or small cells.
set dont_use {DFFHQx4_* DFFL* SDFL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Hold repair may use the delay cells, which the small-cell pattern above
# bars. One of them takes the place of two or three buffers.
set delay_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}

# --------------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------------

set signal_layers M2-M7
set clock_layers  M4-M7

# --------------------------------------------------------------------------
# Modes and corners
# --------------------------------------------------------------------------

# Up to placement only the functional mode is timed, at the slow corner.
# From the clock tree on, both modes are timed at both corners, so that
# the scan shift paths get their hold repair too.
set mode_sdc [dict create \
  func  constraints/olt_func.sdc \
  shift constraints/olt_shift.sdc]

proc read_modes {} {
  global mode_sdc liberty_files fast_liberty_files
  dict for {mode file} $mode_sdc { read_sdc -mode $mode $file }
  if {[llength [get_scenes]] == 4} return
  dict for {mode file} $mode_sdc {
    define_scene ${mode}_slow -mode $mode -liberty $liberty_files
    define_scene ${mode}_fast -mode $mode -liberty $fast_liberty_files
  }
}

# --------------------------------------------------------------------------
# Opening a stage
# --------------------------------------------------------------------------

# Every stage starts from the synthesized netlist or from the database of
# the stage before it. The timing is either "placement" or "modes".
proc open_stage {input {timing placement}} {
  global lef_files liberty_files fast_liberty_files platform sdc_file dont_use design

  set libraries $liberty_files
  if {$timing eq "modes"} {
    foreach lib $fast_liberty_files {
      if {$lib ni $libraries} { lappend libraries $lib }
    }
  }
  if {[file extension $input] eq ".v"} {
    foreach lef $lef_files { read_lef $lef }
    foreach lib $libraries { read_liberty $lib }
    read_verilog $input
    link_design $design
  } else {
    foreach lib $libraries { read_liberty $lib }
    read_db $input
  }
  if {$timing eq "modes"} {
    read_modes
  } else {
    read_sdc $sdc_file
  }

  # The kit's figures, correlated on routed blocks, except for the clock,
  # whose trunks run on M5 at 19 ohm/um rather than the mean 51.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5

  set_dont_use $dont_use
  if {[llength [[ord::get_db_block] getTrackGrids]]} { route_layers }
}

# The floorplan calls this once its tracks exist.
proc route_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}
