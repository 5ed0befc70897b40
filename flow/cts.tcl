# ==========================================================================
# cts.tcl
# Clock trees, timing and hold repair, legal placement
# ==========================================================================

source flow/settings.tcl
open_stage $build_dir/placed.odb modes
file mkdir $build_dir/reports

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The buffers and inverters that a net fans out to, through each other
proc buffer_tree {net} {
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      lappend cells $inst
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $cells
}

# --------------------------------------------------------------------------
# Scan enable tree
# --------------------------------------------------------------------------

# Scan enable is constant in the functional mode and switches only once
# per shift sequence, so repair would size its tree for neither slew nor
# load. The tree keeps the buffers that placement gave it.
set scan_port [$block findBTerm scan_en]
set scan_nets [list [$scan_port getNet]]
foreach inst [buffer_tree [$scan_port getNet]] {
  lappend scan_nets [[$inst findITerm Y] getNet]
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $scan_nets { set_dont_touch [get_nets [$net getName]] }

# --------------------------------------------------------------------------
# SRAM clock gates
# --------------------------------------------------------------------------

# Each SRAM has a clock gate of its own. The tree builder would give the
# gates a tree apart from the registers', balanced on its own, so the
# gates come off the clock for the build and are hung on the register tree
# afterwards. Each gate moves beside its SRAM's clock pin.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set gate {}
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: the clock pin of [$inst getName] is not driven by a clock gate"
  }
  set clock_in [$gate findITerm CLK]
  set sram_root [$clock_in getNet]
  $clock_in disconnect
  lassign [$pin getAvgXY] found x y
  $gate setLocation $x $y
  lappend sram_gates [list $gate $x $y]
}

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

# LVT buffers keep the insertion delay, and with it the derated skew, low.
# The skew bound holds the port registers near the mean arrival.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# A clock gate drives five or six flops. At its synthesized size (x1) its
# edge is too slow for them, and the tree gave each gate two leaf buffers.
# Sized for its load, the gate drives its flops itself.
set gate_sizes {ICGx1_* ICGx2_* ICGx3_* ICGx4_* ICGx5_*}
unset_dont_use $gate_sizes
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 30
set_dont_use $gate_sizes

# --------------------------------------------------------------------------
# Clock roots at the pins
# --------------------------------------------------------------------------

# The tree builder puts a clock's root buffer at the middle of its sinks,
# which left ring_clk's pin with 44 um of wire. The root moves to its pin,
# which delays every register of that clock alike.
foreach clock_port {clk ring_clk} {
  set bterm [$block findBTerm $clock_port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    $inst setLocation [$box xMin] [$box yMin]
  }
}

# --------------------------------------------------------------------------
# SRAM gates onto the register tree
# --------------------------------------------------------------------------

# Each SRAM gate is fed from the same net as the nearest leaf buffer of
# the register tree. The SRAM is then clocked one gate delay ahead of the
# registers, which gives its inputs hold margin and its read paths time,
# and the leaf nets keep their loads. The walk starts at the SRAM gates'
# own clock, so no gate can land on the ring clock's tree. An SRAM's clock
# pin takes 25 fF, on which the synthesized gate (x1) gave 196 ps and a
# slew of 387 ps at SS, so each gate grows to the largest size.
set sram_gate_cell ICGx5_ASAP7_75t_L
set leaf_buffers {}
foreach inst [buffer_tree $sram_root] {
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match ICG* [[[$load getInst] getMaster] getName]]} { dict set leaf_buffers $inst 1 }
  }
}

foreach entry $sram_gates {
  lassign $entry gate x y
  set best {}
  foreach buffer [dict keys $leaf_buffers] {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $buffer] }
  }
  [$gate findITerm CLK] connect [[[lindex $best 1] findITerm A] getNet]
  replace_cell [get_cells [$gate getName]] $sram_gate_cell
}

# --------------------------------------------------------------------------
# Constraints on the built tree
# --------------------------------------------------------------------------

# Port delays now count from the registers' mean arrival.
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

repair_design
repair_timing -setup -skip_pin_swap

# Setup repair may take out the buffer behind an input port, which every
# port that switches must keep.
buffer_ports -inputs

# Hold is repaired 15 ps past its limit, for what routing and extraction
# take back.
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 15 -skip_pin_swap
set_dont_use $delay_cells

# --------------------------------------------------------------------------
# Legal placement
# --------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
save_stage cts

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
source scripts/clock_report.tcl
clock_report $build_dir/reports/cts_clock.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin net} -digits 1 > $build_dir/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $build_dir/reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/cts_electrical.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
