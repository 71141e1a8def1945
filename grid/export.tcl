namespace eval doily {
  variable via_geometry_cache [dict create]
  variable minimum_annotation 0.95
  variable physical_only_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
}

proc doily::export {args} {
  variable corners
  set command doily::export
  set option [options $command $args {-dir -layers -vcd -scope} {-dir -vcd -scope}]
  set block [block $command]
  set volts [session_value $command volts]
  foreach corner $corners {
    if {[sta::find_scene $corner] eq "NULL"} {
      fail $command "corner $corner is not defined"
    }
  }
  if {![file readable [dict get $option -vcd]]} {
    fail $command "cannot read [dict get $option -vcd]"
  }
  set requested [expr {[dict exists $option -layers] ? [dict get $option -layers] : {}}]

  set layers [export_layers $command $block $requested]
  set texts [start_texts $command $block $layers $volts]
  check_timer_resistance $command $block [dict get $texts layers]
  dict set texts loads [file_text [header loads $block] [load_records $command $block $volts [dict get $option -vcd] [dict get $option -scope]]]
  dict set texts nets [file_text [header nets $block] [net_records $command $block]]
  dict set texts tracks [file_text [header tracks $block] [list [track_records $block]]]

  set folder [dict get $option -dir]
  file mkdir $folder
  foreach name {tech grid loads shapes nets tracks} {
    write_text [file join $folder $name] [dict get $texts $name]
  }
  return
}

proc doily::digest {args} {
  set command doily::digest
  set option [options $command $args {-layers -voltage} {}]
  set block [block $command]
  set volts [digest_voltage $command $option]
  set requested [expr {[dict exists $option -layers] ? [dict get $option -layers] : {}}]
  return [start_digests $command $block [export_layers $command $block $requested] $volts 0]
}

proc doily::digest_voltage {command option} {
  variable session
  if {[dict exists $option -voltage]} {
    return [voltage_value $command [dict get $option -voltage]]
  }
  if {![dict exists $session volts]} {
    fail $command "the supply voltage is not known: open the session with doily::load_design or give -voltage"
  }
  return [dict get $session volts]
}

# digests of the files as written
proc doily::start_digests {command block layers volts {checked 1}} {
  set texts [start_texts $command $block $layers $volts $checked]
  set base [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
  set folder [file join $base doily-digest-[pid]-[clock clicks]]
  file mkdir $folder
  try {
    foreach name {tech grid shapes} {
      write_text [file join $folder $name] [dict get $texts $name]
    }
    set tech_digest [sha256 $command [file join $folder tech]]
    set start_digest [sha256 $command [file join $folder grid] [file join $folder shapes]]
  } finally {
    file delete -force $folder
  }
  return [list $tech_digest $start_digest]
}

# the digest describes whatever the database holds, so only an export checks it
proc doily::start_texts {command block layers volts {checked 1}} {
  set grid [grid_records $command $block $volts $checked]
  if {$checked} {
    check_resistance $command $block [dict get $grid layers]
  }
  return [dict create \
    layers [lsort [dict get $grid layers]] \
    tech [file_text [header tech $block] [tech_records $command $block]] \
    grid [file_text [header grid $block] [dict get $grid records]] \
    shapes [file_text [header shapes $block] [shape_records $command $block $layers]]]
}

# routing and cut layers
proc doily::routing_layers {tech} {
  set layers {}
  for {set level 1} {$level <= [$tech getRoutingLayerCount]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    if {$layer ne "NULL"} {
      lappend layers $layer
    }
  }
  return $layers
}

proc doily::cut_layers {tech} {
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} {
      continue
    }
    set below [$layer getLowerLayer]
    set above [$layer getUpperLayer]
    if {$below eq "NULL" || $above eq "NULL"} {
      continue
    }
    if {[$below getType] eq "ROUTING" && [$above getType] eq "ROUTING"} {
      lappend layers $layer
    }
  }
  return $layers
}

# grid layers and one above
proc doily::export_layers {command block requested} {
  set tech [$block getTech]
  set names [lmap layer [routing_layers $tech] {$layer getName}]
  if {[llength $requested] > 0} {
    foreach name $requested {
      if {$name ni $names} {
        fail $command "$name is not a routing layer"
      }
    }
    set routing {}
    foreach name $names {
      if {$name in $requested} {
        lappend routing $name
      }
    }
  } else {
    set used [dict create]
    foreach net [$block getNets] {
      if {![supply_type [$net getSigType]]} {
        continue
      }
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          foreach shape [shape_boxes $box] {
            dict set used [lindex $shape 0] 1
          }
        }
      }
    }
    set levels {}
    foreach name $names {
      if {[dict exists $used $name]} {
        lappend levels [lsearch $names $name]
      }
    }
    if {[llength $levels] == 0} {
      fail $command "the block has no supply grid"
    }
    set low [tcl::mathfunc::min {*}$levels]
    set high [expr {min([tcl::mathfunc::max {*}$levels] + 1, [llength $names] - 1)}]
    set routing [lrange $names $low $high]
  }
  set cut {}
  foreach layer [cut_layers $tech] {
    if {[[$layer getLowerLayer] getName] in $routing && [[$layer getUpperLayer] getName] in $routing} {
      lappend cut [$layer getName]
    }
  }
  return [dict create routing $routing cut $cut]
}

proc doily::check_resistance {command block names} {
  set tech [$block getTech]
  set missing {}
  foreach name [lsort -unique $names] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || ([$layer getType] ne "ROUTING" && [$layer getType] ne "CUT")} {
      continue
    }
    if {!([$layer getResistance] > 0)} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    fail $command "no resistance on [join $missing {, }], which carry the grid (set_layer_rc)"
  }
}

# the flow's grid analysis takes a layer's resistance from the timer's layer RC
# at its corner and falls back to the database, while the files carry the
# database's value, so the two must agree.
proc doily::check_timer_resistance {command block names} {
  set tech [$block getTech]
  set scene [sta::find_scene typical]
  set differ {}
  foreach name $names {
    set layer [$tech findLayer $name]
    set timer [est::layer_resistance $layer $scene]
    if {[$layer getType] eq "ROUTING"} {
      set timer [expr {$timer * [$layer getWidth] / double([$block getDbUnitsPerMicron]) * 1e-6}]
    }
    set stored [$layer getResistance]
    if {$timer != 0 && abs($timer - $stored) > 1e-6 * $stored} {
      lappend differ "$name ([real $stored] in the database, [real $timer] in the timer)"
    }
  }
  if {[llength $differ] > 0} {
    fail $command "layer resistances of the timer's typical corner differ from the database's: [join $differ {, }]"
  }
}

# grid

# cuts and landing boxes
proc doily::via_parts {command via} {
  set below [[$via getBottomLayer] getName]
  set above [[$via getTopLayer] getName]
  set cut [[[$via getBottomLayer] getUpperLayer] getName]
  set landing [dict create]
  set cuts {}
  foreach box [via_definition $via] {
    set layer [lindex $box 0]
    if {$layer eq $cut} {
      lappend cuts [lrange $box 1 end]
    } else {
      dict lappend landing $layer [lrange $box 1 end]
    }
  }
  foreach layer [list $below $above] {
    if {![dict exists $landing $layer] || [llength [dict get $landing $layer]] != 1} {
      fail $command "via [$via getName] needs exactly one landing box on $layer"
    }
  }
  return [dict create cut $cut below $below above $above cuts $cuts \
    below_box [lindex [dict get $landing $below] 0] above_box [lindex [dict get $landing $above] 0]]
}

proc doily::via_geometry {command via} {
  variable via_geometry_cache
  if {[dict exists $via_geometry_cache $via]} {
    return [dict get $via_geometry_cache $via]
  }
  set name [$via getName]
  set parts [via_parts $command $via]
  set cuts [dict get $parts cuts]
  if {[llength $cuts] == 0} {
    fail $command "supply via $name has no cut"
  }

  # regular cut array, doubled coordinates
  set sizes [lsort -unique [lmap box $cuts {lassign $box x1 y1 x2 y2; list [expr {$x2 - $x1}] [expr {$y2 - $y1}]}]]
  if {[llength $sizes] != 1} {
    fail $command "supply via $name has cuts of different sizes"
  }
  lassign [lindex $sizes 0] cut_width cut_height
  set xs [lsort -integer -unique [lmap box $cuts {expr {[lindex $box 0] + [lindex $box 2]}}]]
  set ys [lsort -integer -unique [lmap box $cuts {expr {[lindex $box 1] + [lindex $box 3]}}]]
  set columns [llength $xs]
  set rows [llength $ys]
  if {$rows * $columns != [llength $cuts]} {
    fail $command "supply via $name is not a full array of cuts"
  }
  set pitches {}
  foreach centres [list $xs $ys] {
    set pitch 0
    for {set i 1} {$i < [llength $centres]} {incr i} {
      set step [expr {[lindex $centres $i] - [lindex $centres $i-1]}]
      if {($i > 1 && $step != $pitch * 2) || $step % 2} {
        fail $command "supply via $name has an irregular cut pitch"
      }
      set pitch [expr {$step / 2}]
    }
    lappend pitches $pitch
  }
  set doubled_x [expr {[lindex $xs 0] + [lindex $xs end]}]
  set doubled_y [expr {[lindex $ys 0] + [lindex $ys end]}]
  if {$doubled_x % 4 || $doubled_y % 4} {
    fail $command "supply via $name has its cut array centred off the database grid"
  }
  set geometry [dict create name $name cut [dict get $parts cut] \
    below [dict get $parts below] above [dict get $parts above] \
    x [expr {$doubled_x / 4}] y [expr {$doubled_y / 4}] \
    rows $rows columns $columns x_pitch [lindex $pitches 0] y_pitch [lindex $pitches 1] \
    cut_width $cut_width cut_height $cut_height \
    below_box [dict get $parts below_box] above_box [dict get $parts above_box]]
  dict set via_geometry_cache $via $geometry
  return $geometry
}

proc doily::shift {box x y} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]]
}

proc doily::grid_records {command block volts {checked 1}} {
  set die [box_of [$block getDieArea]]
  set supplies {}
  set wires {}
  set vias {}
  set pins {}
  set macro_pins {}
  set layers [dict create]
  set nodes [dict create]

  foreach net [$block getNets] {
    set type [$net getSigType]
    if {![supply_type $type]} {
      continue
    }
    set name [$net getName]
    if {[$net getWire] ne "NULL"} {
      fail $command "supply net $name has ordinary routing, which the grid analysis does not see"
    }
    lappend supplies [record supply $name $type [expr {$type eq "POWER" ? $volts : 0}]]

    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set geometry [via_geometry $command $via]
          lassign [$box getViaXY] origin_x origin_y
          set x [expr {$origin_x + [dict get $geometry x]}]
          set y [expr {$origin_y + [dict get $geometry y]}]
          lappend vias [record via $name [dict get $geometry name] [dict get $geometry cut] $x $y \
            [dict get $geometry rows] [dict get $geometry columns] \
            [dict get $geometry x_pitch] [dict get $geometry y_pitch] \
            [dict get $geometry cut_width] [dict get $geometry cut_height] \
            {*}[shift [dict get $geometry below_box] $origin_x $origin_y] \
            {*}[shift [dict get $geometry above_box] $origin_x $origin_y]]
          foreach side {below above} {
            dict lappend nodes [list $name [dict get $geometry $side]] [list $x $y]
            dict set layers [dict get $geometry $side] 1
          }
          dict set layers [dict get $geometry cut] 1
          continue
        }
        if {[$box getDirection] == 3} {
          fail $command "supply net $name has an octilinear wire, which the export does not support"
        }
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          fail $command "supply net $name has a wire on [$layer getName], which is not a routing layer"
        }
        lassign [box_of $box] x1 y1 x2 y2
        lappend wires [record wire $name [$layer getName] $x1 $y1 $x2 $y2 [$box getWireShapeType]]
        dict set layers [$layer getName] 1
        set key [list $name [$layer getName]]
        if {$x2 - $x1 >= $y2 - $y1} {
          set middle [expr {($y1 + $y2) / 2}]
          dict lappend nodes $key [list $x1 $middle] [list $x2 $middle]
        }
        if {$y2 - $y1 >= $x2 - $x1} {
          set middle [expr {($x1 + $x2) / 2}]
          dict lappend nodes $key [list $middle $y1] [list $middle $y2]
        }
      }
    }

    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box isVia]} {
            fail $command "supply pin [$bterm getName] is a via, which the export does not support"
          }
          set layer [[$box getTechLayer] getName]
          lappend pins [list $name $layer {*}[box_of $box]]
          dict set layers $layer 1
        }
      }
    }
  }
  if {[llength $supplies] == 0} {
    fail $command "the block has no supply net"
  }

  # a supply pin must cover a node of its own net, or the flow's analysis
  # drops it without a word.
  set uncovered {}
  foreach pin $pins {
    lassign $pin name layer x1 y1 x2 y2
    set covered 0
    if {[dict exists $nodes [list $name $layer]]} {
      foreach point [dict get $nodes [list $name $layer]] {
        lassign $point x y
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set covered 1
          break
        }
      }
    }
    if {!$covered} {
      lappend uncovered "$name $layer ([format %.3f [expr {$x1 / double([$block getDbUnitsPerMicron])}]], [format %.3f [expr {$y1 / double([$block getDbUnitsPerMicron])}]])"
    }
  }
  if {$checked && [llength $uncovered] > 0} {
    fail $command "[llength $uncovered] supply pin boxes cover no via or wire end of their net: [join [lrange $uncovered 0 9] {; }]"
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    lassign [$inst getOrigin] x y
    set orient [$inst getOrient]
    foreach pin [dict get [master_shapes $master] pins] {
      lassign $pin mterm signal layer
      if {![supply_type $signal] || [[[$block getTech] findLayer $layer] getType] ne "ROUTING"} {
        continue
      }
      set iterm [$inst findITerm $mterm]
      if {[$iterm getNet] eq "NULL"} {
        fail $command "supply pin $mterm of macro [$inst getName] is not connected"
      }
      lappend macro_pins [record macro_pin [$inst getName] [[$iterm getNet] getName] $layer \
        {*}[transform $orient $x $y [lrange $pin 3 end]]]
    }
  }

  set records [list \
    [list [record block [$block getName]] [record die {*}$die]] \
    [lsort $supplies] [lsort $wires] [lsort $vias] \
    [lsort [lmap pin $pins {record pin {*}$pin}]] \
    [lsort $macro_pins]]
  return [dict create records $records layers [dict keys $layers]]
}

# shapes

proc doily::net_flags {net} {
  set flags {}
  if {[$net isDoNotTouch]} {
    lappend flags dont_touch
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend flags clock
  }
  return [expr {[llength $flags] > 0 ? [join $flags ,] : "-"}]
}

proc doily::shape_records {command block layers} {
  set exported [dict create]
  foreach layer [concat [dict get $layers routing] [dict get $layers cut]] {
    dict set exported $layer 1
  }
  set wires {}
  set pins {}
  set obstructions {}
  set blockages {}

  foreach net [$block getNets] {
    if {[supply_type [$net getSigType]]} {
      continue
    }
    set name [$net getName]
    set flags [net_flags $net]
    set boxes [net_boxes $net]
    foreach box $boxes {
      if {[dict exists $exported [lindex $box 0]]} {
        lappend wires [record wire $name {*}$box $flags]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          foreach shape [shape_boxes $box] {
            if {[dict exists $exported [lindex $shape 0]]} {
              lappend pins [record pin $name {*}$shape $flags]
            }
          }
        }
      }
    }
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getOrigin] x y
    set orient [$inst getOrient]
    set shapes [master_shapes $master]
    foreach pin [dict get $shapes pins] {
      lassign $pin mterm signal layer
      if {[supply_type $signal] || ![dict exists $exported $layer]} {
        continue
      }
      set net [[$inst findITerm $mterm] getNet]
      set owner [expr {$net eq "NULL" ? "-" : [$net getName]}]
      set flags [expr {$net eq "NULL" ? "-" : [net_flags $net]}]
      lappend pins [record pin $owner $layer {*}[transform $orient $x $y [lrange $pin 3 end]] $flags]
    }
    foreach box [dict get $shapes obstructions] {
      if {[dict exists $exported [lindex $box 0]]} {
        lappend obstructions [record obstruction [$inst getName] [lindex $box 0] \
          {*}[transform $orient $x $y [lrange $box 1 end]]]
      }
    }
  }

  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [dict exists $exported [$layer getName]]} {
      lappend blockages [record blockage [$layer getName] {*}[box_of $box]]
    }
  }

  return [list [lsort -unique $wires] [lsort -unique $pins] [lsort -unique $obstructions] [lsort -unique $blockages]]
}

# signal boxes of a net
proc doily::net_boxes {net} {
  variable wire_iterators
  if {![info exists wire_iterators]} {
    set wire_iterators [list [odb::dbWireDecoder] [odb::dbWirePathItr] [odb::dbWirePath] [odb::dbWirePathShape]]
  }
  lassign $wire_iterators decoder paths path path_shape
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [$path_shape cget -point]
          lappend boxes {*}[via_boxes $via [$point getX] [$point getY]]
        } else {
          lappend boxes [list [[$shape getTechLayer] getName] {*}[box_of $shape]]
        }
      }
    }

    # the path iterator hides router patches, so they are decoded here.
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        set index [$decoder getJunctionId]
        lassign $point x y
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
        lappend boxes [list [[$decoder getLayer] getName] \
          [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      lappend boxes {*}[shape_boxes $box]
    }
  }
  return $boxes
}

# tracks

proc doily::track_records {block} {
  set records {}
  foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lappend records [record track $layer X {*}[$grid getGridPatternX $i]]
    }
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lappend records [record track $layer Y {*}[$grid getGridPatternY $i]]
    }
  }
  return [lsort -unique $records]
}

# loads

proc doily::load_records {command block volts vcd scope} {
  variable minimum_annotation
  variable physical_only_types

  # activity read earlier in the session stays annotated, so the count that
  # this read reports is taken as well as the session's total.
  sta::redirect_string_begin
  read_vcd -scope $scope $vcd
  set report [sta::redirect_string_end]
  if {![regexp {Annotated (\d+) pin activities} $report -> read_count]} {
    fail $command "read_vcd did not report how many pins it annotated"
  }
  sta::redirect_string_begin
  report_activity_annotation
  set report [sta::redirect_string_end]
  set annotated 0
  set total 0
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
      incr total $count
      if {$source eq "vcd"} {
        incr annotated $count
      }
    }
  }
  if {$total == 0} {
    fail $command "the activity annotation report names no pin"
  }
  set annotated [expr {min($annotated, $read_count)}]
  if {$annotated < $minimum_annotation * $total} {
    fail $command "the workload annotates $annotated of $total pins ([format %.1f [expr {100.0 * $annotated / $total}]]%), below [format %.0f [expr {100 * $minimum_annotation}]]% (check -scope $scope)"
  }

  set scene [sta::find_scene typical]
  set power [dict create]
  foreach cell [get_cells -hierarchical *] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$cell liberty_cell] eq "NULL"} {
      continue
    }
    dict set power [$inst getName] [lindex [sta::instance_power $cell $scene] 3]
  }

  set instances {}
  set instance_pins {}
  set physical_only [dict create]
  set tech [$block getTech]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
      fail $command "instance $name is not placed"
    }
    if {[dict exists $power $name]} {
      set watts [dict get $power $name]
      if {![string is double -strict $watts] || $watts != $watts || $watts < 0} {
        fail $command "instance $name has no valid power ($watts)"
      }
      set amperes [real [expr {$watts / $volts}]]
    } elseif {[$master getType] in $physical_only_types} {
      set amperes 0
      dict incr physical_only [$master getName]
    } else {
      fail $command "instance $name ([$master getName]) has no Liberty power"
    }
    lappend instances [record instance $name [$master getName] {*}[box_of [$inst getBBox]] $amperes \
      [expr {[$master isBlock] ? "macro" : "cell"}]]

    lassign [$inst getOrigin] x y
    set orient [$inst getOrient]
    set supplied 0
    foreach pin [dict get [master_shapes $master] pins] {
      lassign $pin mterm signal layer
      if {![supply_type $signal] || [[$tech findLayer $layer] getType] ne "ROUTING"} {
        continue
      }
      set net [[$inst findITerm $mterm] getNet]
      if {$net eq "NULL"} {
        fail $command "supply pin $mterm of $name is not connected"
      }
      lappend instance_pins [record instance_pin $name [$net getName] $layer \
        {*}[transform $orient $x $y [lrange $pin 3 end]]]
      set supplied 1
    }
    if {!$supplied} {
      fail $command "instance $name has no supply pin shape"
    }
  }
  if {[dict size $physical_only] > 0} {
    set counts [lmap {master count} $physical_only {string cat $master " " $count}]
    puts "$command: physical-only instances without Liberty draw no current: [join [lsort $counts] {, }]"
  }

  return [list \
    [list [record corner typical $volts] [record annotation $annotated $total]] \
    [lsort $instances] [lsort $instance_pins]]
}

# nets

proc doily::time_ns {value scale} {
  if {![string is double -strict $value] || abs($value) >= 1e29} {
    return inf
  }
  return [real [expr {$value * $scale}]]
}

proc doily::net_records {command block} {
  variable corners
  set scale [expr {[format %.6g [sta::time_ui_sta 1.0]] * 1e9}]

  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [record clock [get_name $clock] [time_ns [get_property $clock period] $scale]]
  }
  set wns {}
  foreach corner $corners {
    lappend wns [record wns setup $corner [time_ns [sta::worst_slack -max -scene $corner] $scale]]
    lappend wns [record wns hold $corner [time_ns [sta::worst_slack -min -scene $corner] $scale]]
  }

  # a net's worst slack is taken at its driver, since every path on the net runs
  # through it. the timer's pin slack is the worst over all three corners, so
  # setup comes from the slow corner and hold is at most the fast corner's.
  set slacks [dict create]
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [supply_type [$db_net getSigType]]} {
      continue
    }
    set drivers {}
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_driver]} {
        lappend drivers $pin
      }
    }
    $pins finish
    foreach port [$net ports] {
      if {$port ne "NULL" && [get_property $port direction] in {input inout}} {
        lappend drivers $port
      }
    }
    set worst {}
    foreach property {slack_max slack_min} {
      set least inf
      foreach driver $drivers {
        set value [time_ns [get_property $driver $property] $scale]
        if {$value ne "inf" && ($least eq "inf" || $value < $least)} {
          set least $value
        }
      }
      lappend worst $least
    }
    dict set slacks [$db_net getName] $worst
  }

  set nets {}
  foreach net [$block getNets] {
    if {[supply_type [$net getSigType]]} {
      continue
    }
    set name [$net getName]
    set setup inf
    set hold inf
    if {[dict exists $slacks $name]} {
      lassign [dict get $slacks $name] setup hold
    }
    lappend nets [record net $name $setup $hold \
      [expr {[$net getSigType] eq "CLOCK"}] [expr {[$net isDoNotTouch] ? 1 : 0}]]
  }
  return [list [lsort $clocks] $wns [lsort $nets]]
}
