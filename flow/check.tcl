source [file join [file dirname [file normalize [info script]]] markers.tcl]
set out $::env(ROUND_OUT)
read_db $::env(ROUND_DB)
set block [ord::get_db_block]

proc read_list {path} {
  set channel [open $path r]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return [lsearch -all -inline -not $names {}]
}

proc write_list {path names} {
  set channel [open $path w]
  foreach name $names {
    puts $channel $name
  }
  close $channel
}

proc def_nets {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set begin [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text $begin]
  if {$begin < 0 || $end < 0} {
    error "$path has no NETS section"
  }
  set body [string range $text [string first ";" $text $begin]+1 $end]
  set statements [dict create]
  foreach statement [split $body ";"] {
    set words [regexp -all -inline {\S+} $statement]
    if {[lindex $words 0] eq "-"} {
      dict set statements [lindex $words 1] [join $words " "]
    }
  }
  return $statements
}

# boxes of one net as {layer x1 y1 x2 y2 piece}, where a via and a terminal are one piece each
proc net_boxes {net} {
  set boxes {}
  set piece 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set box [$shape cget -shape]
        incr piece
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          set point [$shape cget -point]
          foreach part [$via getBoxes] {
            lappend boxes [list [[$part getTechLayer] getName] \
              [expr {[$part xMin] + [$point x]}] [expr {[$part yMin] + [$point y]}] \
              [expr {[$part xMax] + [$point x]}] [expr {[$part yMax] + [$point y]}] $piece]
          }
        } else {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $piece]
        }
      }
    }
  }
  set terminals {}
  foreach iterm [$net getITerms] {
    incr piece
    lappend terminals $piece
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $piece]
    }
  }
  foreach bterm [$net getBTerms] {
    incr piece
    lappend terminals $piece
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $piece]
      }
    }
  }
  return [list $boxes $terminals]
}

proc find_root {parents piece} {
  upvar $parents parent
  while {$parent($piece) != $piece} {
    set parent($piece) $parent($parent($piece))
    set piece $parent($piece)
  }
  return $piece
}

# a net is open when its terminals fall into more than one group of touching metal
proc is_open {net} {
  lassign [net_boxes $net] boxes terminals
  if {[llength $terminals] < 2} {
    return 0
  }
  array set parent {}
  foreach box $boxes {
    set parent([lindex $box 5]) [lindex $box 5]
    lappend by_layer([lindex $box 0]) $box
  }
  foreach layer [array names by_layer] {
    set list $by_layer($layer)
    set count [llength $list]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $list $i] - ax1 ay1 ax2 ay2 a
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $list $j] - bx1 by1 bx2 by2 b
        if {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
          set root_a [find_root parent $a]
          set root_b [find_root parent $b]
          if {$root_a != $root_b} {
            set parent($root_a) $root_b
          }
        }
      }
    }
  }
  set roots {}
  foreach terminal $terminals {
    if {![info exists parent($terminal)]} {
      return 1
    }
    lappend roots [find_root parent $terminal]
  }
  return [expr {[llength [lsort -unique $roots]] > 1}]
}

set figures [open $out/check.tsv.tmp w]

# router markers, by the router's own checker
check_markers $out/markers.rpt
set channel [open $out/markers.rpt r]
set markers [regexp -all -inline {violation type: [^\n]*\n\s*srcs: [^\n]*\n\s*bbox = [^\n]*} [read $channel]]
close $channel
puts $figures "markers\t[llength $markers]"

# wiring against the start's
write_def $out/design.def
if {[info exists ::env(ROUND_START_DEF)] && $::env(ROUND_START_DEF) ne ""} {
  set start [def_nets $::env(ROUND_START_DEF)]
  set now [def_nets $out/design.def]
  set held [read_list $::env(ROUND_HELD)]
  set changed {}
  set held_changed {}
  dict for {name statement} $start {
    if {![dict exists $now $name] || [dict get $now $name] ne $statement} {
      lappend changed $name
      if {$name in $held} {
        lappend held_changed $name
      }
    }
  }
  if {[dict size $now] != [dict size $start]} {
    error "the design has [dict size $now] nets, the start [dict size $start]"
  }

  set opens {}
  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of the DEF is not in the database"
    }
    if {[is_open $net]} {
      lappend opens $name
    }
  }
  write_list $out/changed.txt $changed
  write_list $out/held_changed.txt $held_changed
  write_list $out/opens.txt $opens
  puts $figures "changed_nets\t[llength $changed]"
  puts $figures "held_changed\t[llength $held_changed]"
  puts $figures "opens\t[llength $opens]"
}
close $figures
file rename -force $out/check.tsv.tmp $out/check.tsv
