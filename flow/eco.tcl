# ==========================================================================
# eco.tcl
# Scan-enable drivers sized on the routed database
# ==========================================================================

source flow/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/route.odb modes
file mkdir $build_dir/reports

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------------------
# Long scan-enable nets
# --------------------------------------------------------------------------

# Scan enable is constant in both modes, so no repair times its tree, and
# the tree is kept as placement built it. Sign-off reads up to 353 ps at the
# far end of its longest net (limit 320 ps), where this tool's timer reads
# 164 ps. Every driver in the tree whose net spans more than 60 um grows to
# at least BUFx6f, which keeps such a net near 150 ps at sign-off.
set long_span 60.0
set strong    BUFx6f_ASAP7_75t_R
set weak      {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R}

proc net_span {net} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

global_route -start_incremental

set resized {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    lappend nets $output
    set master [[$inst getMaster] getName]
    if {$master ni $weak || [net_span $output] <= $long_span} continue
    unset_dont_touch [get_cells [$inst getName]]
    replace_cell [get_cells [$inst getName]] $strong
    set_dont_touch [get_cells [$inst getName]]
    lappend resized [format "%-16s %-20s %-20s %6.1f um" [$inst getName] $master $strong [net_span $output]]
  }
}

set report [open $build_dir/reports/eco_resized.txt w]
puts $report [join $resized \n]
close $report
puts "eco: [llength $resized] scan-enable buffers resized"

# --------------------------------------------------------------------------
# Legal placement and routing of what moved
# --------------------------------------------------------------------------

# Cells that legalization moves, and the resized ones, lose their wires so
# that the incremental route joins them again.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]}]
  if {!$moved && [lsearch -exact -index 0 $resized $name] < 0} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[lsearch -exact $touched $net] < 0} { lappend touched $net }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $touched] nets routed again"

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/eco_antennas.txt
save_stage eco
