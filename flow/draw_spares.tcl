# ==========================================================================
# draw_spares.tcl
# Picture of the routed layout with the spares marked
# ==========================================================================

set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/olt"}]
set platform  $::env(FLOW_HOME)/platforms/asap7

foreach lef [list asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a fakeram_256x64 fakeram7_256x32] {
  read_lef $platform/lef/$lef.lef
}
read_def $build_dir/final.def

# Highlights need the viewer's window, so this script runs with -gui and
# leaves by itself. Wires, fill and taps are hidden, so that the cells show.
set spares [select -type Inst -name "spare_x*" -highlight 0]
if {$spares == 0} {
  puts "draw_spares: no spare cells in $build_dir/final.def"
  exit 1
}
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::fit

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDefUnits]
gui::save_image $build_dir/final_spares.png 0 0 \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}] 2400
puts "draw_spares: $spares spare cells marked"
exit
