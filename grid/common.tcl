namespace eval doily {
  variable via_cache [dict create]
  variable master_cache [dict create]
}

proc doily::fail {command message} {
  return -code error -errorcode [list DOILY $command] "$command: $message"
}

proc doily::options {command arguments keys required} {
  set result [dict create]
  while {[llength $arguments] > 0} {
    set arguments [lassign $arguments key]
    if {$key ni $keys} {
      fail $command "unknown option '$key' (options: [join $keys {, }])"
    }
    if {[llength $arguments] == 0} {
      fail $command "option $key needs a value"
    }
    set arguments [lassign $arguments value]
    dict set result $key $value
  }
  foreach key $required {
    if {![dict exists $result $key]} {
      fail $command "option $key is required"
    }
  }
  return $result
}

proc doily::block {command} {
  set db [ord::get_db]
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    fail $command "no database is loaded"
  }
  return [[$db getChip] getBlock]
}

proc doily::real {value} {
  if {$value == 0} {
    return 0
  }
  return [format %.9g $value]
}

proc doily::header {kind block} {
  variable format_version
  return [join [list doily-$kind $format_version dbu [$block getDbUnitsPerMicron]] \t]
}

proc doily::record {args} {
  return [join $args \t]
}

# header and sections
proc doily::file_text {header sections} {
  set lines [list $header]
  foreach section $sections {
    lappend lines {*}$section
  }
  return "[join $lines \n]\n"
}

proc doily::write_text {path text} {
  set temporary "$path.tmp[pid]"
  set channel [open $temporary w]
  fconfigure $channel -translation lf -encoding utf-8
  puts -nonewline $channel $text
  close $channel
  file rename -force $temporary $path
}

proc doily::sha256 {command args} {
  if {[auto_execok sha256sum] eq ""} {
    fail $command "sha256sum is not installed"
  }
  return [lindex [exec cat {*}$args | sha256sum] 0]
}

proc doily::sha256_text {command text} {
  if {[auto_execok sha256sum] eq ""} {
    fail $command "sha256sum is not installed"
  }
  return [lindex [exec sha256sum << $text] 0]
}

proc doily::box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# odb orientation, then origin
proc doily::transform {orient x y box} {
  lassign $box x1 y1 x2 y2
  switch -- $orient {
    R0 {set moved [list $x1 $y1 $x2 $y2]}
    R90 {set moved [list [expr {-$y2}] $x1 [expr {-$y1}] $x2]}
    R180 {set moved [list [expr {-$x2}] [expr {-$y2}] [expr {-$x1}] [expr {-$y1}]]}
    R270 {set moved [list $y1 [expr {-$x2}] $y2 [expr {-$x1}]]}
    MY {set moved [list [expr {-$x2}] $y1 [expr {-$x1}] $y2]}
    MYR90 {set moved [list [expr {-$y2}] [expr {-$x2}] [expr {-$y1}] [expr {-$x1}]]}
    MX {set moved [list $x1 [expr {-$y2}] $x2 [expr {-$y1}]]}
    MXR90 {set moved [list $y1 $x1 $y2 $x2]}
    default {error "unknown orientation $orient"}
  }
  lassign $moved x1 y1 x2 y2
  return [list [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]]
}

# via boxes relative to origin
proc doily::via_definition {via} {
  variable via_cache
  if {![dict exists $via_cache $via]} {
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] {*}[box_of $box]]
    }
    dict set via_cache $via $boxes
  }
  return [dict get $via_cache $via]
}

proc doily::via_boxes {via x y} {
  set boxes {}
  foreach box [via_definition $via] {
    lassign $box layer x1 y1 x2 y2
    lappend boxes [list $layer [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]]
  }
  return $boxes
}

# wire, pin or obstruction boxes
proc doily::shape_boxes {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [via_boxes $via {*}[$box getViaXY]]
  }
  return [list [list [[$box getTechLayer] getName] {*}[box_of $box]]]
}

# master pins and obstructions
proc doily::master_shapes {master} {
  variable master_cache
  if {![dict exists $master_cache $master]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      set signal [$mterm getSigType]
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          foreach box [shape_boxes $geometry] {
            lappend pins [list [$mterm getName] $signal {*}$box]
          }
        }
      }
    }
    set obstructions {}
    foreach geometry [$master getObstructions] {
      lappend obstructions {*}[shape_boxes $geometry]
    }
    dict set master_cache $master [dict create pins $pins obstructions $obstructions]
  }
  return [dict get $master_cache $master]
}

proc doily::supply_type {signal} {
  return [expr {$signal eq "POWER" || $signal eq "GROUND"}]
}
