# ==========================================================================
# handoff_liberty.tcl
# Timing models read back, their port arcs counted
# ==========================================================================

set handoff_dir $::env(HANDOFF)
set level       $::env(LEVEL)
set mode        $::env(MODE)

set failed 0
set reference {}
foreach corner {SS TT FF} {
  set model [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
  set file $handoff_dir/$model.lib
  if {[catch { read_liberty $file } message]} {
    puts "FAIL  Liberty read-back: $file: $message"
    exit 1
  }
  set cell [lindex [get_lib_cells $model/*] 0]
  if {$cell eq ""} {
    puts "FAIL  Liberty read-back: no cell in $file"
    exit 1
  }

  # Arcs by role, and the ports that have none
  set roles {}
  set arcs {}
  set timed {}
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    dict incr roles $role
    # Clock tree arcs have no from port, and full_name crashes on them.
    set ends [lmap end [list [$arc_set from] [$arc_set to]] { expr {$end eq "NULL" ? "-" : [get_name $end]} }]
    lappend arcs "$ends $role"
    foreach end $ends { dict set timed $end 1 }
  }
  set inputs 0
  set outputs 0
  set bare {}
  set bits {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {![$port is_bus]} { lappend bits $port; continue }
    set members [$port member_iterator]
    while {[$members has_next]} { lappend bits [$members next] }
    $members finish
  }
  $ports finish
  foreach port $bits {
    set direction [get_property $port direction]
    if {$direction eq "input"} { incr inputs }
    if {$direction eq "output"} { incr outputs }
    if {$direction in {input output} && ![dict exists $timed [get_name $port]]} { lappend bare [get_name $port] }
  }

  puts "$mode $corner: [get_name $cell], $inputs inputs, $outputs outputs, [llength $arcs] arc sets"
  dict for {role count} $roles { puts [format "  %-24s %5d" $role $count] }
  puts "  ports without arcs: [llength $bare] ([join [lsort -dictionary $bare] { }])"

  foreach port $bits {
    if {[get_property $port direction] eq "output" && [get_name $port] in $bare} {
      puts "FAIL  Liberty read-back: output [get_name $port] of the $mode $corner model has no arc"
      set failed 1
    }
  }
  if {$reference eq ""} {
    set reference [lsort $arcs]
  } elseif {[lsort $arcs] ne $reference} {
    puts "FAIL  Liberty read-back: the $mode $corner model's arcs differ from the SS model's"
    set failed 1
  }
}
if {$failed} { exit 1 }
puts "PASS  Liberty read-back $mode: three models, the same [llength $reference] arcs at each corner"
