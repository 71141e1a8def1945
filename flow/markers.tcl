# the router's checker over the whole die takes 38 GB at 49,000 cells, so it runs in tiles of at most
# ROUND_MARKER_TILE um. Tiles overlap by ROUND_MARKER_HALO um, since a tile alone misses markers whose
# shapes lie across its edge, and a marker that two tiles report is written once
proc check_markers {path} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tile [expr {round([setting_or ROUND_MARKER_TILE 40] * [$block getDbUnitsPerMicron])}]
  set halo [expr {round([setting_or ROUND_MARKER_HALO 2] * [$block getDbUnitsPerMicron])}]
  set columns [expr {max(1, int(ceil(double([$die dx]) / $tile)))}]
  set rows [expr {max(1, int(ceil(double([$die dy]) / $tile)))}]
  set width [expr {int(ceil(double([$die dx]) / $columns))}]
  set height [expr {int(ceil(double([$die dy]) / $rows))}]
  set seen [dict create]
  set markers {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x1 [expr {max([$die xMin], [$die xMin] + $column * $width - $halo)}]
      set y1 [expr {max([$die yMin], [$die yMin] + $row * $height - $halo)}]
      set x2 [expr {min([$die xMax], [$die xMin] + ($column + 1) * $width + $halo)}]
      set y2 [expr {min([$die yMax], [$die yMin] + ($row + 1) * $height + $halo)}]
      drt::check_drc -output_file $path.tile -box [list $x1 $y1 $x2 $y2]
      set channel [open $path.tile r]
      set text [read $channel]
      close $channel
      foreach marker [regexp -all -inline {violation type: [^\n]*\n\s*srcs: [^\n]*\n\s*bbox = [^\n]*} $text] {
        if {![dict exists $seen $marker]} {
          dict set seen $marker 1
          lappend markers $marker
        }
      }
    }
  }
  file delete $path.tile
  set channel [open $path.tmp w]
  foreach marker $markers {
    puts $channel $marker
  }
  close $channel
  file rename -force $path.tmp $path
  puts "router markers: [llength $markers] in $columns x $rows tiles"
}

proc setting_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# markers by identity: layer, rule, box and sources in sorted order. A count can fall while new shorts
# appear, so reroutes are judged on this set against the start's
proc marker_identities {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set identities [dict create]
  set blocks [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} $text]
  if {[llength $blocks] != [regexp -all {violation type:} $text]} {
    error "$path: a marker lacks its sources or box"
  }
  set lines [llength [lsearch -all -inline -not [split $text \n] {}]]
  if {$lines != 3 * [llength $blocks]} {
    error "$path: [expr {$lines - 3 * [llength $blocks]}] lines lie outside the marker blocks"
  }
  foreach block $blocks {
    if {![regexp {^violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = (\([^\n]*\)) on Layer (\S+)\s*$} $block -> rule sources box layer]} {
      error "$path: unreadable marker: $block"
    }
    dict set identities [list $layer [string trim $rule] $box [lsort [regexp -all -inline {\S+} $sources]]] 1
  }
  return [dict keys $identities]
}

# markers of the result that the start lacks
proc new_markers {start result} {
  set known [dict create]
  foreach identity [marker_identities $start] {
    dict set known $identity 1
  }
  return [lmap identity [marker_identities $result] {
    if {[dict exists $known $identity]} continue
    set identity
  }]
}

# the pass rule: stop at zero violations, or once the lowest count of the last stall passes is not
# below the count before them
proc route_settled {counts stall} {
  if {![llength $counts]} {
    return 0
  }
  if {[lindex $counts end] == 0} {
    return 1
  }
  if {$stall <= 0 || [llength $counts] <= $stall} {
    return 0
  }
  return [expr {[tcl::mathfunc::min {*}[lrange $counts end-[expr {$stall - 1}] end]] >= [lindex $counts end-$stall]}]
}
