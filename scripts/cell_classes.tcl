# ==========================================================================
# cell_classes.tcl
# Cells of a stage database by the step that added them
# ==========================================================================

set db_file  $::env(CELL_DB)
set netlist  $::env(CELL_NETLIST)
set out_file $::env(CELL_REPORT)

read_db $db_file
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc area_of {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc plain {name} { string map [list \\ ""] $name }

# --------------------------------------------------------------------------
# Synthesized cells
# --------------------------------------------------------------------------

# Flops are counted as the scan flops that replace them after the floorplan.
set synthesized [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {![regexp {^\s+([A-Za-z0-9_]+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
  regsub {^DFFHQN(x[0-9]+)} $cell {SDFH\1} cell
  dict set synthesized $name $cell
}
close $file

# --------------------------------------------------------------------------
# Nets
# --------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc outputs_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc is_buffer {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }
proc is_gate {inst}   { string match ICG* [[$inst getMaster] getName] }
proc is_flop {inst}   { regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName] }

# Buffers, inverters and clock gates from the clock ports to the clock pins
set clock_cells [dict create]
foreach port {clk ring_clk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $clock_cells $inst]} continue
      if {[is_buffer $inst]} {
        dict set clock_cells $inst buffer
      } elseif {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set clock_cells $inst gate
      } else {
        continue
      }
      lappend nets {*}[outputs_of $inst]
    }
  }
}

# Buffers and inverters from scan_en
set enable_cells [dict create]
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_buffer $inst] || [dict exists $enable_cells $inst]} continue
    dict set enable_cells $inst 1
    lappend nets {*}[outputs_of $inst]
  }
}

# The kinds of end that a cell's outputs reach through other logic:
# scan input, flop data, SRAM input, clock gate enable or output port.
proc end_kinds {inst} {
  set kinds [dict create]
  set seen [dict create $inst 1]
  set nets [outputs_of $inst]
  set level 0
  while {[llength $nets] && $level < 40} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]]} { dict set kinds port 1 }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$load getMaster] isBlock]} {
          dict set kinds sram 1
        } elseif {[is_flop $load]} {
          dict set kinds [expr {$pin eq "SI" ? "scan" : "data"}] 1
        } elseif {[is_gate $load]} {
          dict set kinds enable 1
        } elseif {![dict exists $seen $load]} {
          dict set seen $load 1
          lappend next {*}[outputs_of $load]
        }
      }
    }
    set nets $next
    incr level
  }
  return [lsort [dict keys $kinds]]
}

# Whether a cell's input comes from a port through buffers alone
proc from_port {inst} {
  while {1} {
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![is_buffer $inst]} { return 0 }
  }
}

proc hold_class {inst} {
  set kinds [end_kinds $inst]
  if {$kinds eq "scan"} { return "hold, shift (SI only)" }
  if {"sram" in $kinds} { return "hold, SRAM inputs" }
  if {"scan" in $kinds} { return "hold, shift and functional" }
  if {[from_port $inst]} { return "hold, functional from ports" }
  return "hold, functional"
}

# --------------------------------------------------------------------------
# Classes
# --------------------------------------------------------------------------

set count [dict create]
set area  [dict create]
proc add {class cell_area} {
  global count area
  dict incr count $class
  if {![dict exists $area $class]} { dict set area $class 0.0 }
  dict set area $class [expr {[dict get $area $class] + $cell_area}]
}

set present [dict create]
set resized_from 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [string match FILLER* $master_name]} continue
  set name [plain [$inst getName]]
  set cell_area [area_of $master]

  if {[string match TAPCELL* $master_name]} {
    add "taps" $cell_area
    continue
  }
  if {[dict exists $synthesized $name]} {
    dict set present $name 1
    set kind [expr {[is_flop $inst] ? "flops" : [is_gate $inst] ? "clock gates" : "logic"}]
    set original [dict get $synthesized $name]
    if {$original eq $master_name} {
      add "synthesized $kind" $cell_area
    } else {
      add "synthesized $kind" $cell_area
      add "  of which resized" $cell_area
      set resized_from [expr {$resized_from + [area_of [[ord::get_db] findMaster $original]]}]
    }
    continue
  }
  if {[dict exists $clock_cells $inst]} {
    add "clock tree buffers" $cell_area
  } elseif {[dict exists $enable_cells $inst]} {
    add "scan-enable tree" $cell_area
  } elseif {[regexp {^input[0-9]} $name]} {
    add "port input buffers" $cell_area
  } elseif {[regexp {^output[0-9]} $name]} {
    add "port output buffers" $cell_area
  } elseif {[regexp {^(rebuffer|split|clone)[0-9]} $name]} {
    add "setup repair buffers" $cell_area
  } elseif {[regexp {^(load_slew|max_cap|max_length|wire|fanout)[0-9]} $name]} {
    add "design repair buffers" $cell_area
  } elseif {[string match TIE* $master_name]} {
    add "tie cells" $cell_area
  } elseif {[regexp {^hold[0-9]} $name]} {
    add [hold_class $inst] $cell_area
  } else {
    regsub {[0-9_]+$} $name "" prefix
    add "other ($prefix)" $cell_area
  }
}

# Synthesized cells that repair took out
set removed_area 0.0
set removed 0
dict for {name cell} $synthesized {
  if {[dict exists $present $name] || [string match fakeram* $cell]} continue
  incr removed
  set removed_area [expr {$removed_area + [area_of [[ord::get_db] findMaster $cell]]}]
}

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

set order {
  "synthesized flops" "synthesized clock gates" "synthesized logic" "  of which resized"
  "taps" "port input buffers" "port output buffers" "design repair buffers"
  "setup repair buffers" "hold, functional from ports" "hold, functional" "hold, shift (SI only)"
  "hold, shift and functional" "hold, SRAM inputs" "clock tree buffers" "scan-enable tree" "tie cells"
}
foreach class [lsort [dict keys $count]] {
  if {$class ni $order} { lappend order $class }
}

set lines [list [format "%-30s %8s %11s" "class ([file tail $db_file])" cells area_um2]]
set total_cells 0
set total_area 0.0
foreach class $order {
  if {![dict exists $count $class]} continue
  lappend lines [format "%-30s %8d %11.1f" $class [dict get $count $class] [dict get $area $class]]
  if {$class in {taps "  of which resized"}} continue
  incr total_cells [dict get $count $class]
  set total_area [expr {$total_area + [dict get $area $class]}]
}
if {[dict exists $area "  of which resized"]} {
  lappend lines [format "%-30s %8s %11.1f" "  resize area change" "" [expr {[dict get $area "  of which resized"] - $resized_from}]]
}
lappend lines [format "%-30s %8d %11.1f" "synthesized, removed" [expr {-$removed}] [expr {-$removed_area}]]
lappend lines [format "%-30s %8d %11.1f" "placed cells (no taps)" $total_cells $total_area]

set report [open $out_file a]
puts $report "[join $lines \n]\n"
close $report
puts [join $lines \n]
