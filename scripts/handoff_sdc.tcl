# ==========================================================================
# handoff_sdc.tcl
# One mode's hand-off SDC read back on the hand-off netlist
# ==========================================================================

# settings.tcl sets the layout tool's threads, which sta takes on its
# command line.
proc set_thread_count {count} {}
source flow/settings.tcl
set handoff_dir $::env(HANDOFF)
set level       $::env(LEVEL)
set mode        $::env(MODE)
set sdc_file    $handoff_dir/${level}_$mode.sdc

foreach lib $liberty_files { read_liberty $lib }
read_verilog $handoff_dir/$level.v
link_design [exec sed -n {s/^module \([^ (]*\).*/\1/p} $handoff_dir/$level.v]
read_spef $handoff_dir/${level}_SS.spef

# --------------------------------------------------------------------------
# Names
# --------------------------------------------------------------------------

# Every port, pin and clock that the file names must exist in the netlist.
set source [open $sdc_file]
set text [read $source]
close $source
set names 0
set unmatched {}
foreach {match kind name} [regexp -all -inline {\[get_(ports|pins|clocks) \{([^\}]+)\}\]} $text] {
  incr names
  if {$kind ne "clocks" && ![llength [get_$kind -quiet $name]]} { lappend unmatched $name }
}
foreach command {source read_sdc include} {
  if {[regexp -line "^\\s*$command\\s" $text]} { lappend unmatched "a $command command" }
}
if {[llength $unmatched]} {
  puts "FAIL  SDC read-back $mode: [llength $unmatched] of $names names unmatched ([lrange $unmatched 0 4])"
  exit 1
}

# --------------------------------------------------------------------------
# Setup checks
# --------------------------------------------------------------------------

read_sdc $sdc_file
foreach {match clock} [regexp -all -inline {\[get_clocks \{([^\}]+)\}\]} $text] {
  if {![llength [get_clocks -quiet $clock]]} { lappend unmatched $clock }
}
with_output_to_variable report { check_setup -verbose }
puts $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# --------------------------------------------------------------------------
# Scan inputs
# --------------------------------------------------------------------------

# In shift every scan flop must see a rising edge of its clock at CLK and a
# clocked launch at SI. Under a constant on scan_en the kit's clock gates
# pass no rising edge, and the flops behind them would be left untimed.
proc clocked {pin transitions} {
  foreach transition $transitions {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
    if {$path ne "NULL" && [lindex [$path tag] 3] ne "unclocked"} { return 1 }
  }
  return 0
}

proc flop_pin {flop name} { get_pins -of_objects $flop -filter "lib_pin_name == $name" }

# The spare flops of the plan are on no chain and clocked by their tie
# cell, so they are counted apart in both modes.
source flow/spares.tcl
lassign [read_spare_plan flow/spare_plan.tsv] spare_mix spare_sites
set spare_names [dict create]
foreach site $spare_sites {
  lassign $site region x y
  foreach entry $spare_mix {
    lassign $entry function cell count
    for {set k 0} {$k < $count} {incr k} { dict set spare_names [spare_cluster_name $x $y]_${function}_$k 1 }
  }
}
set spare_pins 0

set scan_flops {}
set unclocked {}
if {$mode eq "shift"} {
  foreach flop [get_cells -quiet -filter "ref_name =~ SDFH*" *] {
    if {![dict exists $spare_names [get_full_name $flop]]} { lappend scan_flops $flop }
  }
  foreach flop $scan_flops {
    if {![clocked [flop_pin $flop CLK] rise] || ![clocked [flop_pin $flop SI] {rise fall}]} {
      lappend unclocked [get_full_name [flop_pin $flop SI]]
    }
  }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

# Each warning of check_setup lists its objects below it. Inputs that only
# set_max_delay times (the resets, and scan_en in shift) need no input
# delay. In shift a scan flop's D pin is the functional path, which the func
# SDC times, so it is counted apart; any other endpoint left unconstrained
# is a problem.
set max_delay_ports {}
foreach {match list} [regexp -all -inline {set_max_delay\s*\\\s*-from \[list ([^\]]*\]\\?\s*(?:\[get_ports[^\]]*\]\\?\s*)*)} $text] {
  foreach {all port} [regexp -all -inline {get_ports \{([^\}]+)\}} $list] { lappend max_delay_ports $port }
}
foreach {match port} [regexp -all -inline {set_max_delay\s*\\\s*-from \[get_ports \{([^\}]+)\}\] [0-9.]+\n} $text] {
  lappend max_delay_ports $port
}
set scan_names [dict create]
foreach flop $scan_flops { dict set scan_names [get_full_name $flop] 1 }
# Scan enable carries no input delay in shift, only a maximum delay from
# its port, so the clock gates' SE pins show as unconstrained endpoints.
# They are counted apart, and that delay must time at least one path.
set gate_enables [dict create]
if {"scan_en" in $max_delay_ports} {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"] {
    dict set gate_enables [get_full_name $pin] 1
  }
  with_output_to_variable scan_enable_path { report_checks -from [get_ports scan_en] -path_delay max -format end }
}

set problems {}
if {[dict size $gate_enables] && ![regexp {/SE \(ICG} $scan_enable_path]} {
  lappend problems "the maximum delay from scan_en times no path"
}
if {$mode eq "shift" && ![llength $scan_flops]} { lappend problems "no scan flop (SDFH*) in the netlist" }
if {[llength $unclocked]} { lappend problems "[llength $unclocked] scan flops with SI unclocked" }
set open_pins [dict create SI 0 D 0 SE 0]
set warning ""
foreach line [split $report \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> warning]} continue
  if {![regexp {^\s+(\S+)$} $line -> object]} { set warning ""; continue }
  if {[dict exists $spare_names [file dirname $object]]} { incr spare_pins; continue }
  if {[string match "input ports missing set_input_delay" $warning] && $object in $max_delay_ports} continue
  if {[string match "unconstrained endpoint*" $warning] && [dict exists $gate_enables $object]} {
    dict incr open_pins SE
    continue
  }
  if {[string match "unconstrained endpoint*" $warning] && [dict exists $scan_names [file dirname $object]]} {
    set pin [file tail $object]
    if {$pin eq "D"} { dict incr open_pins D; continue }
    if {$pin eq "SI"} { dict incr open_pins SI }
  }
  lappend problems "$warning: $object"
}

puts "      $mode: $names names in the file, [llength $unmatched] unmatched"
puts "      $mode: [dict size $spare_names] planned spares, $spare_pins of their pins counted apart"
if {$mode eq "shift"} {
  puts "      $mode: [llength $scan_flops] scan flops, [llength $unclocked] with SI unclocked ([lrange $unclocked 0 2])"
  puts "      $mode: unconstrained scan flop pins: [dict get $open_pins SI] SI, [dict get $open_pins D] D (functional path)"
  puts "      $mode: clock gate SE pins bounded by the maximum delay from scan_en: [dict get $open_pins SE]"
}
foreach problem [lrange $problems 0 9] { puts "  $problem" }
if {[llength $unmatched] || [llength $problems]} {
  puts "FAIL  SDC read-back $mode: [llength $unmatched] unmatched names, [llength $problems] setup problems"
  exit 1
}
puts "PASS  SDC read-back $mode: every name matched, no setup problem beyond those stated"
