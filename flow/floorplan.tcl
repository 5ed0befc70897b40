# ==========================================================================
# floorplan.tcl
# Outline, macros, rows, taps and pins
# ==========================================================================

source flow/settings.tcl
open_stage $build_dir/synth.v

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------------------
# Cell area after scan insertion
# --------------------------------------------------------------------------

# Each DFFHQNxN becomes an SDFHxN of the same flavor after the floorplan,
# so its area is counted as the scan flop's.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regsub {^DFFHQN(x[0-9]+)} $name {SDFH\1} scan_name]} {
    set master [[ord::get_db] findMaster $scan_name]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# --------------------------------------------------------------------------
# Macro groups
# --------------------------------------------------------------------------

# A row holds one bank: the key macros A and B face each other across a pin
# channel, then C and S do, with C and S next to the centre column. The
# pairs stand back to back. Positions count from the group's outer edge.
set macro_height 42.0
set wide_width   16.72
set narrow_width 8.36
set channel      8.0
set halo         2.0

set group_layout [dict create \
  a [list 0.0                                     MY] \
  b [list [expr {$wide_width + $channel}]         R0] \
  c [list [expr {2 * $wide_width + $channel}]     MY] \
  s [list [expr {3 * $wide_width + 2 * $channel}] R0]]
set group_width [expr {3 * $wide_width + $narrow_width + 2 * $channel}]
# The upper row stands one gap above the lower: the read-data pins of A and
# B lie 48 nm inside their south edge, which leaves no legal wire to them
# against the lower macro's obstruction when the rows touch. 2.16 um is a
# whole number of M4 tracks and of rows.
set row_gap      2.16
set group_height [expr {2 * $macro_height + $row_gap}]

# The area lost to macros and halos: each group with its halo on the two
# inner sides, less the parts of the channels that stay free of halos.
set free_channel [expr {$channel - 2 * $halo}]
set blocked_area [expr {2 * (($group_width + $halo) * ($group_height + $halo) - 2 * $free_channel * ($group_height + $halo))}]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# 2:1, long edges north and south. The size was derived at RTL freeze from
# 49% starting utilization and stays fixed since. A later revision takes the
# outline, macros, pins and blockages of the base's floorplan database.
set core_width  250.56
set core_height 125.28
set base_floorplan [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : ""}]

if {$base_floorplan eq ""} {
  initialize_floorplan -site $site \
    -die_area  [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
  source $platform/openRoad/make_tracks.tcl
} else {
  read_def -floorplan_initialize $base_floorplan
}
route_layers

set free_area [expr {$core_width * $core_height - $blocked_area}]
puts [format "Floorplan: core %.2f x %.2f um, cells %.1f um2, macros and halos %.1f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $blocked_area [expr {100.0 * $cell_area / $free_area}]]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

if {$base_floorplan eq ""} {
  # Banks 0 and 1 in the west group, 2 and 3 in the east, bank 0 and bank 2 on
  # the south edge. The east group is the mirror image of the west one.
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set name [get_full_name $macro]
    if {![regexp {(\d+)\D*\.u_sram_([abcs])\.u_macro$} $name -> bank role]} {
      error "floorplan: no bank and macro role in $name"
    }
    set width [expr {$role eq "s" ? $narrow_width : $wide_width}]
    lassign [dict get $group_layout $role] offset orient
    set y [expr {($bank % 2) * ($macro_height + $row_gap)}]
    if {$bank < 2} {
      set x $offset
    } else {
      set x [expr {$core_width - $offset - $width}]
      set orient [expr {$orient eq "R0" ? "MY" : "R0"}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  }
}

# --------------------------------------------------------------------------
# Rows and taps
# --------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# --------------------------------------------------------------------------
# Blockages and pins
# --------------------------------------------------------------------------

if {$base_floorplan eq ""} {
  # Soft blockages keep the placer out of the pin channels and their mouths,
  # which the wires of the macro pins need. Logic placed inside a channel
  # sends its wires over the inner macros on M6, which overflowed there.
  # Repair and hold buffers may still go into the channels.
  set mouth_depth 8.0
  foreach channel_left [list $wide_width [expr {3 * $wide_width + $channel}]] {
    foreach left [list $channel_left [expr {$core_width - $channel_left - $channel}]] {
      create_blockage -soft -region [list $left 0 [expr {$left + $channel}] [expr {$group_height + $mouth_depth}]]
    }
  }

  # Coprocessor links north, from coprocessor 0 in the west to 3 in the east
  set quarter [expr {$core_width / 4.0}]
  for {set k 0} {$k < 4} {incr k} {
    set ports [get_ports [list iss${k}_* res${k}_*]]
    set left  [expr {$k * $quarter + 1.0}]
    set right [expr {($k + 1) * $quarter - 1.0}]
    set_io_pin_constraint -pin_names $ports -region top:$left-$right
  }

  # Packet pipeline south over the centre column, clock and reset at its
  # middle
  set centre [expr {$core_width / 2.0}]
  place_pin -pin_name clk   -layer M5 -location [list [expr {$centre - 0.48}] 0] -force_to_die_boundary
  place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre + 0.48}] 0] -force_to_die_boundary
  set centre_left  [expr {$group_width + $halo + 2.0}]
  set centre_right [expr {$core_width - $group_width - $halo - 2.0}]
  set_io_pin_constraint -pin_names [get_ports req_*] -region bottom:$centre_left-[expr {$centre - 2.0}]
  set_io_pin_constraint -pin_names [get_ports rsp_*] -region bottom:[expr {$centre + 2.0}]-$centre_right

  # Ring and scan west, above the west macro group
  set west_bottom [expr {$group_height + $halo + 2.0}]
  set_io_pin_constraint -pin_names [get_ports {ring_* scan_*}] -region left:$west_bottom-[expr {$core_height - 1.0}]

  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
}

save_stage floorplan
