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
# Order by location
# --------------------------------------------------------------------------

# Each chain starts and ends at the west edge, next to the scan ports: it
# runs east through the lower half of its band and back west through the
# upper half.
proc snake {flops} {
  set by_y [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[$inst getLocation] }]]
  set half [expr {[llength $by_y] / 2}]
  set outward [lsort -integer -index 1 [lmap entry [lrange $by_y 0 [expr {$half - 1}]] { list [lindex $entry 0] [lindex $entry 1] }]]
  set back [lsort -integer -decreasing -index 1 [lmap entry [lrange $by_y $half end] { list [lindex $entry 0] [lindex $entry 1] }]]
  return [lmap entry [concat $outward $back] { lindex $entry 0 }]
}

# Chain 0 holds the ring clock's flops alone. The core's flops are shared
# out over bands of equal count, from south to north.
set order [list [snake $ring_flops]]
set by_y [lsort -integer -index 1 [lmap inst $core_flops { list $inst [lindex [$inst getLocation] 1] }]]
set bands [expr {$chains - 1}]
for {set band 0} {$band < $bands} {incr band} {
  set first [expr {$band * [llength $by_y] / $bands}]
  set last  [expr {($band + 1) * [llength $by_y] / $bands - 1}]
  lappend order [snake [lmap entry [lrange $by_y $first $last] { lindex $entry 0 }]]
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
