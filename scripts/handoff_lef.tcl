# ==========================================================================
# handoff_lef.tcl
# LEF abstract read back under a top that instantiates it
# ==========================================================================

set handoff_dir $::env(HANDOFF)
set level       $::env(LEVEL)
set platform    $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $handoff_dir/$level.lef

set block_lib [lindex [[ord::get_db] getLibs] end]
set master [lindex [$block_lib getMasters] 0]
set design [$master getName]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "abstract: %s, class %s, %.3f x %.3f um" $design [$master getType] \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]

# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------

# Every signal pin of the abstract becomes a bus or scalar port of the top,
# wired straight to the instance.
set widths {}
set directions {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} { lappend supplies $name; continue }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict set widths $bus [expr {max([dict exists $widths $bus] ? [dict get $widths $bus] : 0, $bit + 1)}]
  } else {
    dict set widths $name 0
    set bus $name
  }
  dict set directions $bus [string tolower [$mterm getIoType]]
}

set top_file $handoff_dir/work/${level}_lef_top.v
set top [open $top_file w]
puts $top "module ${design}_top ([join [dict keys $widths] {, }]);"
dict for {bus width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $top "  [dict get $directions $bus] $range$bus;"
}
puts $top "  $design u_block ([join [lmap bus [dict keys $widths] { string cat . $bus ( $bus ) }] {, }]);"
puts $top "endmodule"
close $top

read_verilog $top_file
link_design ${design}_top

# --------------------------------------------------------------------------
# Connections
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set instance [$block findInst u_block]
set open {}
set connected 0
foreach iterm [$instance getITerms] {
  set name [[$iterm getMTerm] getName]
  if {$name in $supplies} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$block findBTerm $name] eq "NULL" || [[$block findBTerm $name] getNet] ne $net} {
    lappend open $name
  } else {
    incr connected
  }
}
puts "abstract: [llength [$master getMTerms]] pins, $connected signal pins wired to the top's ports, supplies [join $supplies { }]"
if {[llength $open] || !$connected || [llength $supplies] != 2} {
  puts "FAIL  LEF read-back: [llength $open] pins not wired to a port of the same name ([lrange $open 0 4]),\
    $connected wired, supply pins [list $supplies]"
  exit 1
}
puts "PASS  LEF read-back: $design links under a top, every pin wired"
