# ==========================================================================
# draw.tcl
# Picture of the placed layout
# ==========================================================================

set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/olt"}]
set stage     [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set platform  $::env(FLOW_HOME)/platforms/asap7

foreach lef [list asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a fakeram_256x64 fakeram7_256x32] {
  read_lef $platform/lef/$lef.lef
}
read_def $build_dir/$stage.def

# The grid would hide the cells, so only cells, macros, blockages and pins
# are drawn.
save_image -width 2400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/$stage.png
