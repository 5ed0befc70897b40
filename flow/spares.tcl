# ==========================================================================
# spares.tcl
# Spare-cell clusters of the base layers
# ==========================================================================

# --------------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------------

proc read_spare_plan {path} {
  set mix {}
  set lines {}
  set radius ""
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch [lindex $line 0] {
      cell    { lappend mix [lrange $line 1 3] }
      grid    { lassign [lrange $line 1 end] region axis first pitch count
                dict set lines $region $axis [list $first $pitch $count] }
      bound   {}
      radius  { set radius [lindex $line 1] }
      default { close $file; error "spares: unknown line in $path: $line" }
    }
  }
  close $file
  if {$radius eq ""} { error "spares: $path gives no cluster radius" }

  set sites {}
  dict for {region axes} $lines {
    foreach axis {x y} {
      if {![dict exists $axes $axis]} { error "spares: region $region has no $axis lines" }
    }
    lassign [dict get $axes x] x0 dx nx
    lassign [dict get $axes y] y0 dy ny
    for {set i 0} {$i < $nx} {incr i} {
      for {set j 0} {$j < $ny} {incr j} {
        lappend sites [list $region [expr {$x0 + $i * $dx}] [expr {$y0 + $j * $dy}]]
      }
    }
  }
  return [list $mix $sites $radius]
}

proc spare_cluster_name {x y} {
  return [format "spare_x%03d_y%03d" [expr {round($x)}] [expr {round($y)}]]
}

# --------------------------------------------------------------------------
# Free sites
# --------------------------------------------------------------------------

# Only taps, macros and the cells already held (the port cells) count as
# taken: the placed logic around a site is pushed aside by the legalizer.
proc spare_rows {} {
  global spare_row_list spare_taken
  set spare_row_list {}
  set spare_taken {}
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set xmax [expr {$x + [$row getSiteCount] * [$site getWidth]}]
    dict lappend spare_row_list $y [list $x $xmax [$site getWidth] [$row getOrient]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    foreach y [dict keys $spare_row_list] {
      if {[$box yMin] <= $y && [$box yMax] > $y} { dict lappend spare_taken $y [list [$box xMin] [$box xMax]] }
    }
  }
}

# The free span of the given width nearest to x in the row at y, or {}
proc spare_spot {y x width} {
  global spare_row_list spare_taken
  if {![dict exists $spare_row_list $y]} { return {} }
  set taken [expr {[dict exists $spare_taken $y] ? [lsort -integer -index 0 [dict get $spare_taken $y]] : {}}]
  set best {}
  foreach segment [dict get $spare_row_list $y] {
    lassign $segment xmin xmax step orient
    set gaps {}
    set left $xmin
    foreach span $taken {
      lassign $span start stop
      if {$stop <= $xmin || $start >= $xmax} continue
      if {$start > $left} { lappend gaps [list $left $start] }
      set left [expr {max($left, $stop)}]
    }
    if {$left < $xmax} { lappend gaps [list $left $xmax] }
    foreach gap $gaps {
      lassign $gap start stop
      set start [expr {$xmin + int(ceil(double($start - $xmin) / $step)) * $step}]
      set last  [expr {$stop - $width}]
      if {$last < $start} continue
      set want [expr {$xmin + int(round(double($x - $xmin) / $step)) * $step}]
      set spot [expr {min(max($want, $start), $xmin + int(floor(double($last - $xmin) / $step)) * $step)}]
      if {$spot < $start} continue
      set cost [expr {abs($spot - $x)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $spot $orient] }
    }
  }
  if {$best eq ""} { return {} }
  return [lrange $best 1 2]
}

# --------------------------------------------------------------------------
# Clusters
# --------------------------------------------------------------------------

# Each cluster is laid out over two rows around its site, with all inputs
# on its tie-low cell. The tie-high cell is left free for a later change.
# Every spare is held (FIRM) and marked dont_touch, so that repair, the
# tree, hold repair and the ECO neither move, size nor remove it.
proc insert_spares {plan_path} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set db    [ord::get_db]
  lassign [read_spare_plan $plan_path] mix sites radius
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  spare_rows

  set added 0
  foreach site $sites {
    lassign $site region x_um y_um
    set cluster [spare_cluster_name $x_um $y_um]
    set x [expr {round($x_um * $dbu)}]
    set rows [lsort -integer [dict keys $::spare_row_list]]
    set base_row [expr {int(round($y_um * $dbu / $row_height)) * $row_height}]

    set cells {}
    foreach entry $mix {
      lassign $entry function cell count
      set master [$db findMaster $cell]
      if {$master eq "NULL"} { error "spares: no master $cell" }
      for {set k 0} {$k < $count} {incr k} { lappend cells [list $function $k $master] }
    }

    # Each cell takes the free spot nearest the site, over the rows around
    # it, so the cluster stays compact where port cells crowd the rows.
    set y_site [expr {round($y_um * $dbu)}]
    set low ""
    set tie_cells {}
    foreach entry $cells {
      lassign $entry function k master
      set width  [$master getWidth]
      set height [$master getHeight]
      set best {}
      foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
        set y [expr {$base_row + $offset * $row_height}]
        set spot [spare_spot $y [expr {$x - $width / 2}] $width]
        if {![llength $spot]} continue
        lassign $spot left orient
        set cost [expr {abs($left + $width / 2 - $x) + abs($y + $height / 2 - $y_site)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $left $y $orient] }
      }
      if {$best eq "" || [lindex $best 0] > $radius * $dbu} {
        error "spares: no room for ${cluster}_${function}_$k within $radius um of ($x_um, $y_um)"
      }
      lassign $best cost left y orient
      set inst [odb::dbInst_create $block $master ${cluster}_${function}_$k]
      $inst setOrient $orient
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      dict lappend ::spare_taken $y [list $left [expr {$left + $width}]]
      incr added
      if {$function eq "tielo"} { set low $inst }
      lappend tie_cells [list $function $inst]
    }

    # Inputs on the tie-low net
    if {$low eq ""} { error "spares: cluster $cluster has no tie-low cell" }
    set net [odb::dbNet_create $block ${cluster}_low]
    $net setSigType SIGNAL
    foreach entry $tie_cells {
      lassign $entry function inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$inst eq $low} { $iterm connect $net }
          continue
        }
        $iterm connect $net
      }
    }
    $net setDoNotTouch 1
    foreach entry $tie_cells { [lindex $entry 1] setDoNotTouch 1 }
  }
  puts "spares: [llength $sites] clusters, $added cells"
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

# A warning of check_setup lists its objects on the lines below it. The
# spares' own lines are dropped, and a warning with nothing else left goes
# with them.
proc drop_spare_items {report} {
  set kept {}
  set header ""
  set items {}
  set spares 0
  foreach line [concat [split $report "\n"] [list "Warning: end"]] {
    if {[string match "Warning:*" [string trim $line]] || [string match "Error:*" [string trim $line]]} {
      if {$header ne "" && ([llength $items] > 0 || $spares == 0)} {
        lappend kept $header
        set kept [concat $kept $items]
      }
      set header $line
      set items {}
      set spares 0
      continue
    }
    if {[string trim $line] eq ""} continue
    if {[regexp {spare_x[0-9]+_y[0-9]+_} $line]} { incr spares; continue }
    lappend items $line
  }
  return [join $kept "\n"]
}
