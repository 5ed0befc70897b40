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

# Each warning of check_setup lists its objects below it. Inputs that only
# set_max_delay times (the resets) need no input delay. In shift, OpenSTA
# passes no rising edge through a clock gate whose SE is held at 1, so registers
# behind a gate are left untimed there: such endpoints are counted and
# left unjudged, while a scan input whose own clock pin does see a clock
# counts as a problem.
proc rising_clock {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  expr {$path ne "NULL" && [lindex [$path tag] 3] ne "unclocked"}
}

proc clocked_arrival {pin} {
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
    if {$path ne "NULL" && [lindex [$path tag] 3] ne "unclocked"} { return 1 }
  }
  return 0
}

set max_delay_ports {}
foreach {match list} [regexp -all -inline {set_max_delay\s*\\\s*-from \[list ([^\]]*\]\\?\s*(?:\[get_ports[^\]]*\]\\?\s*)*)} $text] {
  foreach {all port} [regexp -all -inline {get_ports \{([^\}]+)\}} $list] { lappend max_delay_ports $port }
}
set problems {}
set untimed 0
set warning ""
foreach line [split $report \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> warning]} continue
  if {![regexp {^\s+(\S+)$} $line -> object]} { set warning ""; continue }
  if {[string match "input ports missing set_input_delay" $warning] && $object in $max_delay_ports} continue
  if {[string match "unconstrained endpoint*" $warning] && $mode eq "shift"} {
    set instance [file dirname $object]
    set clock_pin [get_pins -quiet $instance/CLK]
    if {[file tail $object] ne "SI" || ![llength $clock_pin] || ![rising_clock $clock_pin]
        || ![clocked_arrival [get_pins $object]]} {
      incr untimed
      continue
    }
  }
  lappend problems "$warning: $object"
}

puts "$mode: $names names in the file, [llength $unmatched] unmatched"
if {$untimed} { puts "$mode: $untimed endpoints behind clock gates held open or of the functional path, not judged in OpenSTA" }
foreach problem [lrange $problems 0 9] { puts "  $problem" }
if {[llength $unmatched] || [llength $problems]} {
  puts "FAIL  SDC read-back $mode: [llength $unmatched] unmatched names, [llength $problems] setup problems"
  exit 1
}
puts "PASS  SDC read-back $mode: every name matched, no setup problem beyond those stated"
