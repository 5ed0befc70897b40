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
# Scan-enable slew on extracted wires
# --------------------------------------------------------------------------

# Scan enable's tree is kept as placement built it, and no repair sizes it.
# The timer gives a net under case analysis no slew at all (140 ps where
# sign-off reads 333), so the functional mode's case is lifted here and the
# tree is read on extracted wires. Every driver with a
# load above 90% of the SS libraries' limit of 320 ps grows to BUFx12f,
# which took the worst such load from 341 to 273 ps.
set slew_limit 320.0
set strong     BUFx12f_ASAP7_75t_R

# Where a net's far branches carry the slew, a larger driver is not enough.
# In the final revision a BUFx12f drove 64 scan-enable pins over 270 um of
# wire, four unit gates 50 to 80 um away, and sign-off read 348 ps at the
# farthest gate where these extracted wires gave 254: sign-off's wires have
# more resistance than the layout tool's rules. Loads still above 60% of the
# limit after sizing, and 25 um or more from their driver, therefore move
# behind a buffer of their own, one for each group within 20 um of each
# other, placed at the driver, so that the long branches leave the shared
# net and each is driven alone. The tree's own buffers stay where they are,
# and so do the loads near their driver: the whole tree reads 190 to 270 ps
# here, and moving near groups behind a buffer made it slower.
set split_limit    [expr {0.6 * $slew_limit}]
set split_distance 25.0
set split_cell     BUFx4f_ASAP7_75t_R
set split_reach    20.0

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
unset_case_analysis [get_ports scan_en]
global_route -start_incremental

# The nets of scan enable's tree, each as {net driver {load slew} ...},
# the slews at SS on the extracted wires.
proc scan_enable_nets {block} {
  set found {}
  set nets [list [[$block findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lappend loads [list $iterm [get_property $pin slew_max]]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} { lappend nets [[$inst findITerm Y] getNet] }
    }
    lappend found [list $net $driver $loads]
  }
  return $found
}

proc worst_slew {loads} {
  set worst 0.0
  foreach load $loads { set worst [expr {max($worst, [lindex $load 1])}] }
  return $worst
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set resized {}
foreach entry [scan_enable_nets $block] {
  lassign $entry net driver loads
  set worst [worst_slew $loads]
  if {$driver eq "" || $worst < 0.9 * $slew_limit} continue
  set master [[$driver getMaster] getName]
  if {$master eq $strong} continue
  unset_dont_touch [get_cells [$driver getName]]
  replace_cell [get_cells [$driver getName]] $strong
  set_dont_touch [get_cells [$driver getName]]
  lappend resized [format "%-16s %-20s %-20s %6.1f ps" [$driver getName] $master $strong $worst]
}

# Loads still slow after sizing, in groups, each behind a buffer at the driver
set split {}
foreach entry [scan_enable_nets $block] {
  lassign $entry net driver loads
  if {$driver eq ""} continue
  set slow {}
  lassign [centre $driver] dx dy
  foreach load $loads {
    set inst [[lindex $load 0] getInst]
    lassign [centre $inst] x y
    if {[lindex $load 1] > $split_limit && abs($x - $dx) + abs($y - $dy) >= $split_distance
        && ![regexp {^BUF} [[$inst getMaster] getName]]} { lappend slow $load }
  }
  if {![llength $slow]} continue
  set slow [lsort -real -decreasing -index 1 $slow]
  while {[llength $slow]} {
    lassign [centre [[lindex $slow 0 0] getInst]] gx gy
    set group {}
    set rest {}
    foreach load $slow {
      lassign [centre [[lindex $load 0] getInst]] x y
      if {abs($x - $gx) + abs($y - $gy) <= $split_reach} { lappend group $load } else { lappend rest $load }
    }
    set slow $rest
    set pins [lmap load $group { get_pins [[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName] }]
    unset_dont_touch [get_nets [$net getName]]
    unset_dont_touch [get_cells [$driver getName]]
    set buffer [insert_buffer -buffer_cell $split_cell -load_pins $pins -location [list $dx $dy] \
                  -buffer_name se_split -net_name se_split]
    set_dont_touch [get_cells [$driver getName]]
    set buffer [get_full_name $buffer]
    set_dont_touch [get_cells $buffer]
    lappend split [format "%-16s %-16s %3d loads, worst %6.1f ps, %5.1f um away" $buffer \
                    [$net getName] [llength $group] [worst_slew $group] [expr {abs($gx - $dx) + abs($gy - $dy)}]]
  }
}

set report [open $build_dir/reports/eco_resized.txt w]
puts $report [join [concat $resized $split] \n]
close $report
puts "eco: [llength $resized] scan-enable buffers resized, [llength $split] inserted for far loads"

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
  if {!$moved && [lsearch -exact -index 0 $resized $name] < 0 && [lsearch -exact -index 0 $split $name] < 0} continue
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

# Scan enable's slew on the new wires, for the record
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
set worst {"" 0.0}
foreach entry [scan_enable_nets $block] {
  foreach load [lindex $entry 2] {
    if {[lindex $load 1] > [lindex $worst 1]} { set worst $load }
  }
}
lassign $worst iterm slew
puts [format "eco: worst scan-enable slew after the ECO %.1f ps at %s/%s (SS, these extracted wires)" $slew \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
save_stage eco
