# ==========================================================================
# scan_stitch.tcl
# Sixteen scan chains stitched by location
# ==========================================================================

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set chains  16

# --------------------------------------------------------------------------
# Flops by clock
# --------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

# The port at the root of a clock pin's net, through clock gates and
# buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set clock_in [$inst findITerm CLK]
    if {$clock_in eq "NULL"} { set clock_in [$inst findITerm A] }
    if {$clock_in eq "NULL"} break
    set net [$clock_in getNet]
  }
  return ""
}

set domain {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domain [clock_root [$inst findITerm CLK]] $inst
}
set ring_flops [dict get $domain ring_clk]
set core_flops [dict get $domain clk]
puts "Scan: [llength $core_flops] flops on clk, [llength $ring_flops] on ring_clk"

# A synchronizer's first stage takes its data, through a few gates and
# buffers, from a flop of the other clock. No chain may end on one.
proc takes_from_other_clock {inst root depth} {
  set net [[$inst findITerm D] getNet]
  set front [list $net]
  for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} continue
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      set clock_in [$source findITerm CLK]
      if {$clock_in ne "NULL" && [[$source getMaster] isSequential]} {
        if {[clock_root $clock_in] ne $root} { return 1 }
        continue
      }
      foreach input [$source getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input isInputSignal]} { lappend next [$input getNet] }
      }
    }
    set front $next
  }
  return 0
}

# --------------------------------------------------------------------------
# Order by clock gate and location
# --------------------------------------------------------------------------

# The flops behind one clock gate share a branch of the clock tree, and a
# scan path between two of them has almost no skew to cover. Each chain
# therefore takes the flops of a gate one after another, and only the
# steps from gate to gate need hold repair. A flop without a gate of its
# own is a group by itself.
proc gate_groups {flops} {
  set members {}
  foreach inst $flops {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    set key $inst
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set key [$driver getInst]
    }
    dict lappend members $key $inst
  }
  set groups {}
  dict for {key insts} $members {
    set x 0.0
    set y 0.0
    foreach inst $insts {
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    set count [llength $insts]
    lappend groups [list [expr {$x / $count}] [expr {$y / $count}] $insts]
  }
  return $groups
}

# Flops of a group in the direction of travel
proc group_flops {group direction} {
  set by_x [lsort -integer -index 1 [lmap inst [lindex $group 2] { list $inst [lindex [$inst getLocation] 0] }]]
  if {$direction < 0} { set by_x [lreverse $by_x] }
  return [lmap entry $by_x { lindex $entry 0 }]
}

proc count_flops {groups} {
  set count 0
  foreach group $groups { incr count [llength [lindex $group 2]] }
  return $count
}

# Groups split into those that hold the first half of the flops from the
# south and the rest
proc split_by_count {groups parts} {
  set total [count_flops $groups]
  set result [lrepeat $parts {}]
  set taken 0
  foreach group [lsort -real -index 1 $groups] {
    set part [expr {min($parts - 1, $taken * $parts / $total)}]
    lset result $part [concat [lindex $result $part] [list $group]]
    incr taken [llength [lindex $group 2]]
  }
  return $result
}

# Each chain starts and ends at the west edge, next to the scan ports: it
# runs east through the lower half of its band and back west through the
# upper half.
proc snake {groups} {
  lassign [split_by_count $groups 2] lower upper
  set order {}
  foreach group [lsort -real -index 0 $lower] { lappend order {*}[group_flops $group 1] }
  foreach group [lsort -real -decreasing -index 0 $upper] { lappend order {*}[group_flops $group -1] }
  return $order
}

# Chain 0 holds the ring clock's flops alone. The core's flops are shared
# out over bands of about equal count, from south to north.
set order [list [snake [gate_groups $ring_flops]]]
foreach band [split_by_count [gate_groups $core_flops] [expr {$chains - 1}]] {
  lappend order [snake $band]
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

proc output_net {inst name} {
  set block [ord::get_db_block]
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $output connect $net
  }
  return $net
}

file mkdir $build_dir/reports
set report [open $build_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %7s  %-44s %s" chain flops first last]
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $order $chain]
  set root [expr {$chain == 0 ? "ring_clk" : "clk"}]

  # The nearest flop to the end that takes nothing from the other clock
  # moves to the end.
  for {set end [expr {[llength $flops] - 1}]} {$end > 0} {incr end -1} {
    if {![takes_from_other_clock [lindex $flops $end] $root 4]} break
  }
  set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set index 0
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst scan_${chain}_[incr index]]
  }

  # The last flop drives scan_out in place of the constant that synthesis
  # left there.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set constant [$port getNet]
  $port connect $net
  set driver [driver_of $constant]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
    }
    if {[llength [$constant getITerms]] + [llength [$constant getBTerms]] > 1} break
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $constant
    set constant [lindex $inputs 0]
    set driver [expr {$constant eq "" || $constant eq "NULL" ? "NULL" : [driver_of $constant]}]
  }

  set first [string map [list \\ ""] [[lindex $flops 0] getName]]
  set last [string map [list \\ ""] [[lindex $flops end] getName]]
  puts $report [format "%-6d %7d  %-44s %s" $chain [llength $flops] $first $last]
}
close $report
