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

# An input's register takes the pin's net at D through buffers, or through
# the one gate that applies its synchronous reset; a reset synchronizer
# takes it at its set pin. An output's register drives the pin through
# inverters and buffers, or through the one gate that joins it with the
# reset state. Gates on the way come to the pin too, the reset state's own
# register, which drives many such gates, does not. Each cell comes with
# its layer: 0 on the pin's own net, 1 behind it.
proc fanout {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

# A net whose every load is a register's data pin
proc feeds_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![is_flop [$iterm getInst]] || [[$iterm getMTerm] getName] ne "D"} { return 0 }
  }
  return 1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc port_cells {bterm} {
  set cells {}
  set port_net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set front [list [list $port_net 0]]
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
      set next {}
      foreach entry $front {
        lassign $entry net gates
        set layer [expr {$net eq $port_net ? 0 : 1}]
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if {[is_flop $inst]} {
            if {$pin in {D SETN RESETN}} { lappend cells [list $inst $layer] }
            continue
          }
          if {[string match ICG* [[$inst getMaster] getName]]} continue
          set out [output_net $inst]
          if {$out eq "NULL"} continue
          if {[is_buffer $inst]} {
            lappend cells [list $inst $layer]
            lappend next [list $out $gates]
          } elseif {$gates == 0 && [fanout $out] <= 4 && [feeds_registers $out]} {
            lappend cells [list $inst $layer]
            lappend next [list $out 1]
          }
        }
      }
      set front $next
    }
    return $cells
  }

  set net $port_net
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [port_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set layer [expr {$net eq $port_net ? 0 : 1}]
    lappend cells [list $inst $layer]
    if {[is_flop $inst]} break
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    if {[is_buffer $inst]} {
      set net [lindex $inputs 0]
      continue
    }
    foreach input $inputs {
      set source [port_driver $input]
      if {$source eq "NULL" || ![is_flop [$source getInst]] || [fanout $input] > 6} continue
      lappend cells [list [$source getInst] 1]
    }
    break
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
# Free sites
# --------------------------------------------------------------------------

# The cells at the pins are placed on legal sites and held there before the
# placer starts, so that neither the placer nor the legalizer can push them
# away. Each row keeps the spans that taps and held cells already take.
proc site_rows {} {
  global port_rows port_taken
  set port_rows {}
  set port_taken {}
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set xmax [expr {$x + [$row getSiteCount] * [$site getWidth]}]
    dict lappend port_rows $y [list $x $xmax [$site getWidth] [$row getOrient]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[dict exists $port_rows [$box yMin]] && [$box getDY] <= [[$inst getMaster] getHeight]
        && ![[$inst getMaster] isBlock]} {
      dict lappend port_taken [$box yMin] [list [$box xMin] [$box xMax]]
      continue
    }
    dict for {y segments} $port_rows {
      if {[$box yMin] <= $y && [$box yMax] > $y} { dict lappend port_taken $y [list [$box xMin] [$box xMax]] }
    }
  }
}

# The first free site at or right of x in the row at y, or an empty list
proc free_site {y x width} {
  global port_rows port_taken
  if {![dict exists $port_rows $y]} { return {} }
  set taken [expr {[dict exists $port_taken $y] ? [lsort -integer -index 0 [dict get $port_taken $y]] : {}}]
  foreach segment [lsort -integer -index 0 [dict get $port_rows $y]] {
    lassign $segment xmin xmax step orient
    set left [expr {max($xmin, $xmin + int(ceil(double($x - $xmin) / $step)) * $step)}]
    foreach span $taken {
      lassign $span start stop
      if {$stop <= $left} continue
      if {$start >= $left + $width} break
      set left [expr {$xmin + int(ceil(double($stop - $xmin) / $step)) * $step}]
    }
    if {$left + $width <= $xmax} { return [list $left $orient] }
  }
  return {}
}

proc hold_at {inst y x slide} {
  global port_taken
  set width [[$inst getMaster] getWidth]
  set spot [free_site $y $x $width]
  if {![llength $spot]} { return 0 }
  lassign $spot left orient
  if {$left - $x > $slide} { return 0 }
  $inst setOrient $orient
  $inst setLocation $left $y
  $inst setPlacementStatus FIRM
  dict lappend port_taken $y [list $left [expr {$left + $width}]]
  return 1
}

# --------------------------------------------------------------------------
# Targets beside the pins
# --------------------------------------------------------------------------

# Each pin's cells go straight inward from it, the buffers on the pins'
# nets first and the registers behind them. Pins stand closer than the
# cells are wide, so each layer of a pin group is dealt out over as many
# rows as its width needs, the buffers at 60% of the row length and the
# registers at 35%. The rest is left for the hold cells of the inputs,
# which must stand between the buffers and the registers. A cell whose site
# is taken goes to the next free one along its row within 2 um, or else to
# the next row inward.
proc anchor_port_cells {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set core  [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set slide      [expr {2 * $dbu}]
  site_rows

  set by_edge {}
  set seen {}
  foreach bterm [signal_ports] {
    set cells {}
    foreach entry [port_cells $bterm] {
      lassign $entry inst layer
      if {[dict exists $seen $inst]} continue
      dict set seen $inst 1
      lappend cells $entry
    }
    if {![llength $cells]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
      south [expr {$y - [$core yMin]}] north [expr {[$core yMax] - $y}] \
      west  [expr {$x - [$core xMin]}] east  [expr {[$core xMax] - $x}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    foreach entry $cells { dict lappend by_edge $edge [list {*}$entry $x $y] }
  }

  set anchored {}
  set missed 0
  dict for {edge entries} $by_edge {
    set along [expr {$edge in {north south} ? 2 : 3}]
    foreach group [pin_groups [lsort -integer -index $along $entries] $along [expr {5 * $dbu}]] {
      set span [expr {max(2 * $dbu, [lindex $group end $along] - [lindex $group 0 $along])}]
      set first_row 0
      foreach layer {0 1} fill {0.6 0.35} {
        set members [lsearch -all -inline -index 1 $group $layer]
        if {![llength $members]} continue
        set width 0
        foreach entry $members { incr width [[[lindex $entry 0] getMaster] getWidth] }
        set rows [expr {max(1, int(ceil($width / $fill / $span)))}]
        if {$edge in {west east}} { set rows 1 }
        set index 0
        foreach entry $members {
          lassign $entry inst layer x y
          set cell_width [[$inst getMaster] getWidth]
          set depth [expr {$first_row + $index % $rows}]
          set placed 0
          for {set step 0} {$step < 80 && !$placed} {incr step} {
            switch $edge {
              north {
                set row_y [expr {[$core yMax] - ($depth + $step + 1) * $row_height}]
                set placed [hold_at $inst $row_y [expr {$x - $cell_width / 2}] $slide]
              }
              south {
                set row_y [expr {[$core yMin] + ($depth + $step) * $row_height}]
                set placed [hold_at $inst $row_y [expr {$x - $cell_width / 2}] $slide]
              }
              default {
                set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height + ($step % 2 ? ($step + 1) / 2 : -$step / 2)) * $row_height}]
                set start [expr {$edge eq "west" ? [$core xMin] : [$core xMax] - 20 * $dbu}]
                set placed [hold_at $inst $row_y $start $slide]
              }
            }
          }
          if {$placed} { lappend anchored $inst } else { incr missed }
          incr index
        }
        incr first_row $rows
      }
    }
  }
  puts "Port cells: [llength $anchored] registers, gates and buffers held at their pins, $missed left to the placer"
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
      # The register behind a scan output also drives logic, which must not
      # be led round by the pin, so the buffer takes the port alone.
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] port_$name]
      set port_net [odb::dbNet_create $block port_net_$name]
      $bterm disconnect
      $bterm connect $port_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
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
