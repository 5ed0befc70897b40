# ==========================================================================
# port_cells.tcl
# Port registers and port buffers held at their pins
# ==========================================================================

# Timing-driven placement spreads registers along late paths, and it pulled
# some port registers up to 90 um into the die. Repair behind the clock
# tree then moved their output buffers after them. The neighbour that abuts
# the block budgets its side of each port against a short wire, so the
# registers are placed at their pins before the placer starts and stay
# fixed, and the buffers at the pins are fixed once they exist.

proc port_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![string match ICG* [$master getName]]}
}

proc signal_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {clk ring_clk}} continue
    if {[$bterm getNet] eq "NULL"} continue
    lappend ports $bterm
  }
  return $ports
}

# --------------------------------------------------------------------------
# Cells that belong at a pin
# --------------------------------------------------------------------------

# An input's registers take the pin's net at D. An output's register drives
# the pin through inverters or buffers, or through the one gate that joins
# it with the reset state; that gate comes to the pin too.
proc port_cells {bterm} {
  set net [$bterm getNet]
  set cells {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} { lappend cells $inst }
    }
    return $cells
  }
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver [port_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst getName] in $cells} break
    if {[is_flop $inst]} {
      lappend cells $inst
      break
    }
    if {![is_buffer $inst] && $depth > 0} break
    lappend cells $inst
    if {![is_buffer $inst]} break
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} break
  }
  return $cells
}

# Entries sorted along an edge, split where pins stand further apart than
# the gap
proc pin_groups {entries along gap} {
  set groups {}
  set group {}
  set last {}
  foreach entry $entries {
    set position [lindex $entry $along]
    if {$last ne "" && $position - $last > $gap} {
      lappend groups $group
      set group {}
    }
    lappend group $entry
    set last $position
  }
  if {[llength $group]} { lappend groups $group }
  return $groups
}

# --------------------------------------------------------------------------
# Targets beside the pins
# --------------------------------------------------------------------------

# Each pin's cells go straight inward from it. Pins stand closer than the
# registers are wide, so a group's cells are dealt out over as many rows as
# their width needs at half the row length, and the legalizer takes them
# from there.
proc anchor_port_cells {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set core  [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set by_edge {}
  set seen {}
  foreach bterm [signal_ports] {
    set cells {}
    foreach inst [port_cells $bterm] {
      if {[dict exists $seen $inst]} continue
      dict set seen $inst 1
      lappend cells $inst
    }
    if {![llength $cells]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
      south [expr {$y - [$core yMin]}] north [expr {[$core yMax] - $y}] \
      west  [expr {$x - [$core xMin]}] east  [expr {[$core xMax] - $x}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    foreach inst $cells { dict lappend by_edge $edge [list $inst $x $y] }
  }

  set anchored {}
  dict for {edge entries} $by_edge {
    set along [expr {$edge in {north south} ? 1 : 2}]
    foreach group [pin_groups [lsort -integer -index $along $entries] $along [expr {5 * $dbu}]] {
      set width 0
      foreach entry $group { incr width [[[lindex $entry 0] getMaster] getWidth] }
      set span [expr {max(2 * $dbu, [lindex $group end $along] - [lindex $group 0 $along])}]
      if {$edge in {north south}} {
        set rows [expr {max(1, int(ceil(2.0 * $width / $span)))}]
      } else {
        set rows [expr {max(1, int(ceil(2.0 * [llength $group] * $row_height / $span)))}]
      }
      set column [expr {2 * $dbu}]
      set index 0
      foreach entry $group {
        lassign $entry inst x y
        set half [expr {[[$inst getMaster] getWidth] / 2}]
        set depth [expr {$index % $rows}]
        switch $edge {
          north { set target [list [expr {$x - $half}] [expr {[$core yMax] - ($depth + 1) * $row_height}]] }
          south { set target [list [expr {$x - $half}] [expr {[$core yMin] + $depth * $row_height}]] }
          west  { set target [list [expr {[$core xMin] + $depth * $column}] [expr {$y - $row_height / 2}]] }
          east  { set target [list [expr {[$core xMax] - ($depth + 1) * $column}] [expr {$y - $row_height / 2}]] }
        }
        $inst setLocation {*}$target
        $inst setPlacementStatus FIRM
        lappend anchored $inst
        incr index
      }
    }
  }
  puts "Port cells: [llength $anchored] registers and gates placed at their pins"
  return $anchored
}

# --------------------------------------------------------------------------
# Cells on the pins' own nets
# --------------------------------------------------------------------------

# Every port's net has one buffer, next to the pin. Where none stands there
# (scan ports and scan enable, which port buffering passes over), one is
# put at the pin. The pins' nets are then left alone by repair, so that
# no hold or slew buffer lands between a pin and its cell.
proc buffer_at_pins {buffer_cell reach} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set added 0
  foreach bterm [signal_ports] {
    set net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
      set inst [[lindex $iterms 0] getInst]
      lassign [$inst getLocation] ix iy
      if {[is_buffer $inst] && abs($ix - $x) + abs($iy - $y) <= $reach * $dbu} continue
    }
    set name [string map {[ _ ] ""} [$bterm getName]]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
        -location $location -buffer_name port_$name -net_name port_$name
    } else {
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
        -location $location -buffer_name port_$name -net_name port_$name
    }
    incr added
  }
  puts "Port cells: $added buffers put at pins that had none within $reach um"
}

proc fix_port_nets {} {
  set fixed 0
  foreach bterm [signal_ports] {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      [$iterm getInst] setPlacementStatus FIRM
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr fixed
    }
    set_dont_touch [get_nets [$net getName]]
  }
  puts "Port cells: $fixed cells on the pins' nets held in place"
}
