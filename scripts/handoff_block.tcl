# ==========================================================================
# handoff_block.tcl
# Port timing of the routed block in one mode at one corner
# ==========================================================================

# Reads the hand-off netlist, SPEF and SDC back at one corner and writes,
# for every port, transition and side, the figure that the timing model's
# arc should hold: setup or hold at an input, clock to output at an output.

# settings.tcl sets the layout tool's threads, which sta takes on its
# command line.
proc set_thread_count {count} {}
source flow/settings.tcl
set handoff_dir $::env(HANDOFF)
set level       $::env(LEVEL)
set mode        $::env(MODE)
set corner      $::env(CORNER)
set model_sdc   $handoff_dir/work/${level}_${mode}_model.sdc

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

foreach lib $liberty_files { read_liberty [string map [list _SS_ _${corner}_] $lib] }
read_verilog $handoff_dir/$level.v
link_design [exec sed -n {s/^module \([^ (]*\).*/\1/p} $handoff_dir/$level.v]

read_spef $handoff_dir/${level}_$corner.spef

# Drivers whose net has no load carry no parasitics and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
set unannotated 0
foreach line [split [string trim $annotation] \n] {
  if {[string match Found* $line]} continue
  incr unannotated
  set name [string trim $line]
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    # A port's net carries the port's name in the written netlist.
    set net [get_nets -quiet $name]
  } else {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { lappend bare $name; continue }
    set net [$pin net]
    if {$net eq "NULL"} continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
puts "SPEF $corner: $unannotated unannotated drivers, [llength $bare] of them with loads"
if {[llength $bare]} {
  puts "FAIL  SPEF read-back $corner: [llength $bare] driven nets without parasitics ([lrange $bare 0 4])"
  exit 1
}

# Each port's own capacitance, which the model's pin capacitance should
# hold: the port net's wire and the pins on it, in fF, the larger of rise
# and fall and the smaller. It is taken before the SDC's port loads are
# read, as the model leaves those to the top.
set scene [sta::cmd_scene]
set table [open $handoff_dir/work/block_${mode}_${corner}_capacitance.tsv w]
puts $table "port\tdirection\tmax_ff\tmin_ff"
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    puts "FAIL  port capacitance $mode $corner: port $name has no net of its name"
    exit 1
  }
  puts $table [format "%s\t%s\t%.6f\t%.6f" $name [get_property $port direction] \
    [expr {[$net capacitance $scene max] * 1e15}] [expr {[$net capacitance $scene min] * 1e15}]]
}
close $table

read_sdc $model_sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# --------------------------------------------------------------------------
# Port figures
# --------------------------------------------------------------------------

# Each figure comes from the port's worst arrival and slack, so the port
# delays of the SDC cancel. Figures are in ps, without uncertainty, which
# the model leaves to the top as well. Ports without a clocked path, such
# as the resets under set_max_delay alone, get no row.
proc ps {seconds} { expr {$seconds * 1e12} }

proc worst_arrival {port transition side} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
  if {$path eq "NULL"} { return {} }
  set clock [lindex [$path tag] 3]
  if {$clock eq "unclocked"} { return {} }
  list $clock [ps [$path arrival]]
}

# {clock {arrival slack}} of an input budgeted against several clocks
# (scan_en in shift), each clock's worst arrival and its own slack
proc clock_figures {port transition side} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set arrivals {}
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set clock [lindex [$path tag] 3]
    if {$clock eq "unclocked"} continue
    set arrival [ps [$path arrival]]
    if {![dict exists $arrivals $clock] || ($side eq "max" ? $arrival > [dict get $arrivals $clock] : $arrival < [dict get $arrivals $clock])} {
      dict set arrivals $clock $arrival
    }
  }
  $paths finish
  if {[dict size $arrivals] < 2} { return {} }
  set slacks {}
  foreach end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
    set clock [lindex [[$end path] tag] 3]
    set slack [ps [$end slack]]
    if {![dict exists $slacks $clock] || $slack < [dict get $slacks $clock]} { dict set slacks $clock $slack }
  }
  set found {}
  dict for {clock arrival} $arrivals {
    if {[dict exists $slacks $clock]} { dict set found $clock [list $arrival [dict get $slacks $clock]] }
  }
  return $found
}

proc input_figure {clock arrival slack side} {
  global uncertainty
  if {$side eq "max"} {
    set period [get_property [get_clocks $clock] period]
    return [expr {$period - [dict get $uncertainty $clock max] - $arrival - $slack}]
  }
  expr {$arrival - $slack - [dict get $uncertainty $clock min]}
}

# The uncertainty of each clock, as the SDC gives it
set uncertainty {}
set sdc [open $model_sdc]
foreach line [split [read $sdc] \n] {
  if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> check value clock]} {
    dict set uncertainty $clock [expr {$check eq "setup" ? "max" : "min"}] $value
  }
}
close $sdc

set table [open $handoff_dir/work/block_${mode}_$corner.tsv w]
puts $table "port\tdirection\tclock\ttransition\tside\tfigure_ps"
set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]

foreach port [all_inputs] {
  if {$port in $clock_ports} continue
  foreach transition {rise fall} {
    foreach side {max min} {
      set found [clock_figures $port $transition $side]
      if {![dict size $found]} {
        set worst [worst_arrival $port $transition $side]
        if {![llength $worst]} continue
        set slack [get_property $port slack_${side}_$transition]
        if {abs($slack) > 1e20} continue
        set found [dict create [lindex $worst 0] [list [lindex $worst 1] $slack]]
      }
      dict for {clock times} $found {
        set figure [input_figure $clock {*}$times $side]
        puts $table [format "%s\tinput\t%s\t%s\t%s\t%.2f" [get_full_name $port] $clock $transition $side $figure]
      }
    }
  }
}

foreach port [all_outputs] {
  foreach transition {rise fall} {
    foreach side {max min} {
      set found [worst_arrival $port $transition $side]
      if {![llength $found]} continue
      lassign $found clock arrival
      puts $table [format "%s\toutput\t%s\t%s\t%s\t%.2f" [get_full_name $port] $clock $transition $side $arrival]
    }
  }
}
close $table
puts "PASS  SPEF read-back and port timing $mode $corner"
