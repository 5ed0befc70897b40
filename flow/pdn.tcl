# ==========================================================================
# pdn.tcl
# Power grid from M1 rails to M7 supply pins
# ==========================================================================

source flow/settings.tcl
open_stage $build_dir/floorplan.odb

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# --------------------------------------------------------------------------
# Standard cell grid
# --------------------------------------------------------------------------

# Rails on M1 and M2, straps on M5 and M6, and M7 straps that are the
# block's supply pins.
define_pdn_grid -name core -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default arrays put V6 cuts 34 nm apart where the rules ask for
# 45, so the cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# --------------------------------------------------------------------------
# Macro grid
# --------------------------------------------------------------------------

# The core's M5 straps pass over the macros and take their M4 stripes.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# --------------------------------------------------------------------------
# Pins clear of the grid
# --------------------------------------------------------------------------

# The pins were placed before the power grid, and some lie on its M5, M6
# and M7 straps. Each such pin moves along its edge to the nearest track
# that keeps two pitches from the straps and from the other pins. This is
# done before placement, so that the cells at the pins are placed against
# the pins' last positions.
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

save_stage pdn
