# ==========================================================================
# route.tcl
# Global routing, repair on routes, detailed routing
# ==========================================================================

source flow/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/cts.odb modes
file mkdir $build_dir/reports

# --------------------------------------------------------------------------
# Pins clear of the grid
# --------------------------------------------------------------------------

# The pins were placed before the power grid, and some lie on its M5, M6
# and M7 straps. Each such pin moves along its edge to the nearest track
# that keeps two pitches from the straps and from the other pins.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set pins {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set along [expr {[$layer getDirection] eq "VERTICAL" ? "x" : "y"}]
      lappend pins [list [$port getName] $layer $along [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Centres of the pins on each layer and edge
set taken {}
foreach pin $pins {
  lassign $pin name layer along x0 y0 x1 y1
  set edge [list [$layer getName] [expr {$along eq "x" ? $y0 : $x0}]]
  dict lappend taken $edge [expr {$along eq "x" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
}

proc strap_near {straps layer along low high x0 y0 x1 y1} {
  foreach strap [dict get $straps $layer] {
    lassign $strap sx0 sy0 sx1 sy1
    if {$along eq "x"} {
      if {$sx0 < $high && $sx1 > $low && $sy0 < $y1 && $sy1 > $y0} { return 1 }
    } else {
      if {$sy0 < $high && $sy1 > $low && $sx0 < $x1 && $sx1 > $x0} { return 1 }
    }
  }
  return 0
}

set moved 0
foreach pin $pins {
  lassign $pin name layer along x0 y0 x1 y1
  set layer_name [$layer getName]
  if {![dict exists $straps $layer_name]} continue
  set pitch [$layer getPitch]
  set half [expr {$along eq "x" ? ($x1 - $x0) / 2 : ($y1 - $y0) / 2}]
  set centre [expr {$along eq "x" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
  set clear [expr {$half + 2 * $pitch}]
  if {![strap_near $straps $layer_name $along [expr {$centre - $clear}] [expr {$centre + $clear}] $x0 $y0 $x1 $y1]} continue

  set edge [list $layer_name [expr {$along eq "x" ? $y0 : $x0}]]
  set others [lsearch -all -inline -not -exact [dict get $taken $edge] $centre]
  for {set step 1} {$step < 400} {incr step} {
    set candidate [expr {$centre + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $pitch}]
    if {[strap_near $straps $layer_name $along [expr {$candidate - $clear}] [expr {$candidate + $clear}] $x0 $y0 $x1 $y1]} continue
    set crowded 0
    foreach other $others {
      if {abs($other - $candidate) < 2 * $pitch} { set crowded 1; break }
    }
    if {!$crowded} break
  }
  dict set taken $edge [concat $others $candidate]

  set width  [expr {double($x1 - $x0) / $dbu}]
  set height [expr {double($y1 - $y0) / $dbu}]
  set x [expr {($along eq "x" ? $candidate : ($x0 + $x1) / 2.0) / double($dbu)}]
  set y [expr {($along eq "y" ? $candidate : ($y0 + $y1) / 2.0) / double($dbu)}]
  place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size [list $width $height]
  incr moved
}
puts "Pins moved off the grid straps: $moved"

# --------------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------------

# A quarter of each layer is kept back for the detailed router. The edges
# that GRT-9010 reports full are full only against that reserve.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 \
  -congestion_report_file $build_dir/reports/route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap

# Setup repair may take out the buffer behind an input port, which every
# port that switches must keep.
buffer_ports -inputs

unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -skip_pin_swap
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion.rpt
global_connect
save_stage global_route

estimate_parasitics -global_routing
source scripts/clock_report.tcl
clock_report $build_dir/reports/route_clock.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin net} -digits 1 > $build_dir/reports/global_route_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $build_dir/reports/global_route_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

# The kit's LEF states no antenna rules and the kit has no diode, so the
# check guards only against a changed LEF.
set antennas [check_antennas -report_file $build_dir/reports/route_antennas.txt]
if {$antennas > 0} {
  error "route: $antennas nets break the antenna rules"
}

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build_dir/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/route_antennas.txt
save_stage route
