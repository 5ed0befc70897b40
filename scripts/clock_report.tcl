# ==========================================================================
# clock_report.tcl
# Insertion delay and skew at every register, by scene
# ==========================================================================

# Each register's arrival is the middle of its early and late rising edge,
# as the port budgets count it. Registers behind clock gates count with
# the rest, and the SRAM clock pins are listed apart.

proc clock_arrival {pin scene clock} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc clock_report {file} {
  set ports {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_in.*)$} [get_name $port]]} { lappend ports $port }
  }
  set port_registers {}
  foreach pin [get_fanout -from $ports -endpoints_only] {
    dict set port_registers [get_name [get_property $pin instance]] 1
  }
  foreach pin [get_fanin -to [get_ports -quiet {req_ready rsp_* iss* res*_credit ring_out_*}] -startpoints_only] {
    dict set port_registers [get_name [get_property $pin instance]] 1
  }

  set out [open $file w]
  puts $out [format "%-9s %-11s %9s %8s %8s %8s %7s %9s %11s %11s" \
    clock scene registers first mean last skew port_regs port_offset sram_offset]
  foreach clock {clk ring_clk} {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    foreach scene [get_scenes] {
      set scene_name [get_name $scene]
      set registers {}
      set srams {}
      foreach pin $pins {
        set time [clock_arrival $pin $scene_name $clock]
        if {$time eq ""} continue
        set inst [get_property $pin instance]
        if {[string match fakeram* [get_property $inst ref_name]]} {
          lappend srams $time
        } else {
          dict set registers [get_name $inst] $time
        }
      }
      set times [dict values $registers]
      if {![llength $times]} continue
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set port_offset 0.0
      set port_count 0
      dict for {name time} $registers {
        if {![dict exists $port_registers $name]} continue
        set port_offset [expr {max($port_offset, abs($time - $mean))}]
        incr port_count
      }
      set sram_offset [expr {[llength $srams] ? [format %.1f [expr {[tcl::mathfunc::min {*}$srams] - $mean}]] : "-"}]
      puts $out [format "%-9s %-11s %9d %8.1f %8.1f %8.1f %7.1f %9d %11.1f %11s" \
        $clock $scene_name [llength $times] [tcl::mathfunc::min {*}$times] $mean \
        [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
        $port_count $port_offset $sram_offset]
    }
  }
  close $out
  puts [exec cat $file]
}
