# ==========================================================================
# scan_swap.tcl
# Scan flops in place of the plain flops
# ==========================================================================

source flow/settings.tcl
open_stage $build_dir/pdn.odb

set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_en  [[$block findBTerm scan_en] getNet]

# --------------------------------------------------------------------------
# Flops
# --------------------------------------------------------------------------

# Every DFFHQNxN becomes the SDFHxN of its flavor, under the same name and
# nets, with SE on scan_en. SI stays open until the chains are stitched.
# The reset synchronizers are the only flops with an asynchronous reset
# (DFFASRHQN), which has no scan twin, so they stay out.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9]+)} $master_name {SDFH\1} scan_name]} continue

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}
puts "Scan: $swapped flops swapped"

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

# The gates that synthesis inferred from register enables have their test
# enable tied low. They must open in shift like the instantiated ones.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_en} continue
  $test_enable disconnect
  $test_enable connect $scan_en
  incr opened
}
puts "Scan: $opened inferred clock gates opened by scan_en"

# Tie cells that drove only those test enables go.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

global_connect

save_stage scan
