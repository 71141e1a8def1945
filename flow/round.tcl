set flow [file dirname [file normalize [info script]]]
source $flow/markers.tcl
source $flow/deck.tcl
set modes {start run noise collect-noise baseline-applied baseline-search baseline collect bump violations replay
  replay-list}
if {[llength $argv] != 2 || [lindex $argv 0] ni $modes} {
  puts stderr "usage: tclsh round.tcl [join $modes |] OUTPUT_DIR"
  exit 1
}
lassign $argv mode out
set out [file normalize $out]
file mkdir $out
file delete $out/summary.tsv
set summary {}
set corners {slow fast}
set electrical_kinds {slew capacitance fanout}

proc setting {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {[llength $args]} {
    return [lindex $args 0]
  }
  error "setting $name is not given"
}

proc note {text} {
  set line "[clock format [clock seconds] -format %H:%M:%S] $text"
  puts $line
  set channel [open $::out/round.log a]
  puts $channel $line
  close $channel
}

proc record {stage figure where value} {
  lappend ::summary [list $stage $figure $where $value]
  set channel [open $::out/progress.tsv.tmp w]
  puts $channel "stage\tfigure\twhere\tvalue"
  foreach row $::summary {
    puts $channel [join $row \t]
  }
  close $channel
  file rename -force $::out/progress.tsv.tmp $::out/progress.tsv
}

proc read_lines {path} {
  set channel [open $path r]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return [lsearch -all -inline -not $lines {}]
}

proc write_lines {path lines} {
  set channel [open $path.tmp w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
  file rename -force $path.tmp $path
}

# two-column figure files as a dictionary
proc figures {path} {
  set result [dict create]
  foreach line [read_lines $path] {
    set fields [split $line \t]
    if {[llength $fields] == 2} {
      dict set result {*}$fields
    }
  }
  return $result
}

# one tool run with its own log; the settings go in as environment variables
proc run {stage step settings command} {
  set log $stage/$step.log
  set saved [dict create]
  dict for {name value} $settings {
    if {[info exists ::env($name)]} {
      dict set saved $name $::env($name)
    }
    set ::env($name) $value
  }
  set limit [setting ROUND_TIMEOUT 14400]
  set begin [clock milliseconds]

  # the router's steps take up to 22 GB at full size, so runs that go side by side share a few slots for them;
  # the splice reads DEF text and needs none
  set command [list timeout -k 60 $limit {*}$command]
  if {[regexp {^(reroute_prepare|reroute_route[0-9]+|check)$} $step] && [setting ROUND_SLOTS 2] > 0} {
    set command [list $::flow/slot.sh [setting ROUND_SLOT_DIR [file join [setting TMPDIR /tmp] doily-router-slots]] \
      [setting ROUND_SLOTS 2] {*}$command]
  }
  set failed [catch {exec {*}$command >& $log} message]
  dict for {name value} $settings {
    if {[dict exists $saved $name]} {
      set ::env($name) [dict get $saved $name]
    } else {
      unset ::env($name)
    }
  }
  set seconds [expr {([clock milliseconds] - $begin) / 1000.0}]
  record [stage_name $stage] time_$step - $seconds
  note "[stage_name $stage] $step: [format %.0f $seconds] s"
  if {$failed} {
    error "[stage_name $stage] $step failed (see $log): [lindex [split $message \n] end]"
  }
  return $log
}

proc session {stage step script settings {threads 1}} {
  return [run $stage $step $settings [list openroad -no_init -no_splash -threads $threads -exit $::flow/$script]]
}

proc engine {stage step args} {
  return [run $stage $step {} [list [setting ROUND_ENGINE] {*}$args]]
}

proc libraries {corner} {
  return [setting ROUND_LIBS_[string toupper $corner]]
}

proc design_settings {} {
  return [dict create ROUND_SDC [setting ROUND_SDC] ROUND_RC [setting ROUND_RC {}] \
    ROUND_GRID [setting ROUND_GRID] ROUND_LAYERS [setting ROUND_LAYERS {}] \
    ROUND_TYPICAL_ONLY [setting ROUND_TYPICAL_ONLY {}]]
}

# extraction at each corner; corners that share a rule file share one run
proc extract {stage db} {
  set done [dict create]
  foreach corner {slow typical fast} {
    set rules [setting ROUND_RCX_[string toupper $corner]]
    if {[dict exists $done $rules]} {
      file delete $stage/$corner.spef
      file link -symbolic $stage/$corner.spef [file tail [dict get $done $rules]]
      continue
    }
    session $stage extract_$corner extract.tcl [dict create ROUND_DB $db ROUND_RCX_RULES $rules ROUND_SPEF $stage/$corner.spef \
      ROUND_EXTRACT_TRACKS [setting ROUND_EXTRACT_TRACKS 10] ROUND_EXTRACT_LEVELS [setting ROUND_EXTRACT_LEVELS 5]]
    dict set done $rules $stage/$corner.spef
  }
}

# total capacitance of each net in a SPEF file, in fF
proc spef_caps {path} {
  set channel [open $path r]
  set names [dict create]
  set caps [dict create]
  set scale 1.0
  while {[gets $channel line] >= 0} {
    if {[string match {\*C_UNIT*} $line]} {
      lassign $line - value unit
      set scale [expr {$value * [dict get {FF 1.0 PF 1e3 NF 1e6} [string toupper $unit]]}]
    } elseif {[regexp {^\*(\d+) (\S+)$} $line - index name]} {
      dict set names *$index $name
    } elseif {[string match {\*D_NET *} $line]} {
      lassign $line - name total
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      dict set caps $name [expr {$total * $scale}]
    }
  }
  close $channel
  if {![dict size $caps]} {
    error "$path holds no net"
  }
  return $caps
}

proc held_nets {export} {
  set held {}
  foreach line [read_lines $export/nets] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "net" && ([lindex $fields 4] == 1 || [lindex $fields 5] == 1)} {
      lappend held [lindex $fields 1]
    }
  }
  return $held
}

proc supply_volts {export} {
  set volts 0
  foreach line [read_lines $export/grid] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "supply"} {
      set volts [expr {max($volts, [lindex $fields 3])}]
    }
  }
  return $volts
}

# worst drop of each net from the engine's summary or the flow's analysis
proc worst_drops {path} {
  set result [dict create]
  foreach line [read_lines $path] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "worst"} {
      dict set result [lindex $fields 1] [lindex $fields 2]
    }
  }
  return $result
}

proc stage_name {stage} {
  if {[string first $::out/ $stage] != 0} {
    return [file tail [file dirname $stage]]/[file tail $stage]
  }
  return [string range $stage [string length $::out]+1 end]
}

# the analysis reports a source file it read (PSM-0015) or a pattern it made up for a net with no pin
# (PSM-0071 to PSM-0073) only as information
proc source_warning {text} {
  if {[regexp {PSM-00(15|7[123])[^\n]*} $text warning]} {
    return $warning
  }
  return ""
}

# router violations of a database by signoff's own routing check, in a process of its own. The router's
# checker run by hand in tiles reports false markers where a worker's edge parts a via from its wire
# (612 on the stock start, which signoff passes); signoff keeps only the markers that every tile size shows
proc routing_check {stage db} {
  set config [setting ROUND_SIGNOFF]
  set channel [open $config r]
  set text [read $channel]
  close $channel
  if {![regsub -line {^odb\s*=\s*"[^"]*"} $text "odb = \"[file normalize $db]\"" text]} {
    error "$config gives no odb under \[files\]"
  }
  regsub {\n\[frozen\][^\[]*} $text "\n" text
  set out $stage/routing
  write_lines $stage/routing.toml [list $text]
  file delete -force $out
  catch {run $stage routing {} [list signoff run $stage/routing.toml --only routing -j [expr {min([setting ROUND_THREADS 4], 8)}] --out $out]}
  if {![file exists $out/report.json]} {
    error "[stage_name $stage]: signoff's routing check wrote no report (see $stage/routing.log)"
  }
  package require json
  set channel [open $out/report.json r]
  set report [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $report checks routing items] || [dict get $report checks routing status] ni {pass fail}} {
    error "[stage_name $stage]: signoff's routing check did not run (see $stage/routing.log)"
  }
  if {![file exists $out/routing/violations.txt]} {
    error "[stage_name $stage]: signoff's routing check left no list of violations"
  }

  # each violation as layer, rule, box and sources; a failing item other than the rules stands as one
  set identities {}
  foreach line [read_lines $out/routing/violations.txt] {
    if {![regexp {^(.+)/(\S+): (.*) at (-?[\d.]+) (-?[\d.]+) um$} $line -> rule layer names x y]} {
      error "[stage_name $stage]: unreadable line of signoff's violations: $line"
    }
    lappend identities [list $layer $rule "($x, $y) - ($x, $y)" [lsort [lmap name [split $names] {
      expr {$name eq "and" ? [continue] : "net:$name"}
    }]]]
  }
  foreach item [dict get $report checks routing items] {
    if {[dict get $item status] ne "pass" && ![string match rules* [dict get $item name]]} {
      lappend identities [list - [dict get $item name] - [list [dict get $item text]]]
    }
  }
  write_lines $stage/violations.tsv [lmap identity $identities { join $identity \t }]
  return $identities
}

# violations of the result that the start lacks
proc new_violations {start result} {
  set known [lmap line [read_lines [dict get $start dir]/violations.tsv] { split $line \t }]
  set new {}
  foreach line [read_lines [dict get $result dir]/violations.tsv] {
    set identity [split $line \t]
    if {$identity ni $known} {
      lappend new $identity
    }
  }
  return $new
}

# everything the acceptance and the agreement need of one database
proc measure {stage db {start ""}} {
  file mkdir $stage
  set name [stage_name $stage]
  extract $stage $db

  set settings [design_settings]
  dict set settings ROUND_DB $db
  foreach corner {slow typical fast} {
    dict set settings ROUND_SPEF_[string toupper $corner] $stage/$corner.spef
    dict set settings ROUND_LIBS_[string toupper $corner] [libraries $corner]
  }
  dict set settings ROUND_VCD [setting ROUND_VCD]
  dict set settings ROUND_SCOPE [setting ROUND_SCOPE]
  dict set settings ROUND_EXPORT $stage/export
  dict set settings ROUND_UNITS $stage/units.lib
  session $stage export export.tcl $settings
  write_lines $stage/held.txt [held_nets $stage/export]

  foreach corner $::corners {
    set settings [design_settings]
    dict set settings ROUND_DB $db
    dict set settings ROUND_LIBS [libraries $corner]
    dict set settings ROUND_SPEF $stage/$corner.spef
    dict set settings ROUND_OUT $stage/timing_$corner
    dict set settings ROUND_ELECTRICAL_MARGIN [setting ROUND_ELECTRICAL_MARGIN 0.1]
    if {$start ne ""} {
      dict set settings ROUND_SETUP_FLOOR [expr {max([dict get $start setup_wns $corner] - [band setup_wns $corner], 0.0)}]
    } else {
      dict set settings ROUND_SETUP_FLOOR 0.0
    }
    session $stage timing_$corner timing.tcl $settings
    dict for {figure value} [figures $stage/timing_$corner.tsv] {
      dict set result $figure $corner $value
      record $name $figure $corner $value
    }
  }

  set settings [dict create ROUND_DB $db ROUND_OUT $stage ROUND_HELD $stage/held.txt]
  if {$start ne ""} {
    dict set settings ROUND_START_DEF [dict get $start dir]/design.def
  }
  session $stage check check.tcl $settings [expr {min([setting ROUND_THREADS 4], 4)}]
  dict for {figure value} [figures $stage/check.tsv] {
    dict set result $figure $value
    record $name $figure - $value
  }
  set violations [routing_check $stage $db]
  dict set result violations [llength $violations]
  record $name router_violations - [llength $violations]

  engine $stage solve solve --export $stage/export --out $stage/solve
  set log [session $stage grid_analysis grid_analysis.tcl [dict create ROUND_DB $db ROUND_EXPORT $stage/export ROUND_OUT $stage \
    ROUND_RC [setting ROUND_RC {}] ROUND_UNITS $stage/units.lib]]
  set channel [open $log r]
  set text [read $channel]
  close $channel
  set warning [source_warning $text]
  if {$warning ne ""} {
    error "$name: the analysis did not take its sources from the supply pins: $warning"
  }

  # the analysis must carry the export's load; its report gives three digits
  set load [dict get [figures $stage/analysis.tsv] load_amperes]
  set volts [supply_volts $stage/export]
  set reports [regexp -all -inline {Total power\s*:\s*(\S+) W} $text]
  if {[llength $reports] != 4} {
    error "$name: the analysis log gives [expr {[llength $reports] / 2}] power reports, not two"
  }
  foreach {- power} $reports {
    if {abs($power / $volts - $load) > 0.01 * $load} {
      error "$name: the analysis drew [expr {$power / $volts}] A, the export [set load] A"
    }
  }

  set engine_drops [worst_drops $stage/solve/summary.tsv]
  set analysis [worst_drops $stage/analysis.tsv]
  set limit [setting ROUND_AGREEMENT 2.0]
  dict for {net flow_mv} $analysis {
    if {![dict exists $engine_drops $net]} {
      error "$name: the engine gives no worst drop for $net"
    }
    set engine_mv [dict get $engine_drops $net]
    set percent [expr {100.0 * abs($engine_mv - $flow_mv) / $flow_mv}]
    dict set result drop $net $flow_mv
    dict set result engine_drop $net $engine_mv
    record $name drop_analysis $net $flow_mv
    record $name drop_engine $net $engine_mv
    record $name agreement_pct $net [format %.3f $percent]
    if {$percent > $limit} {
      error "$name: worst drop on $net is $engine_mv mV by the engine and $flow_mv mV by the analysis, [format %.2f $percent]% apart"
    }
  }
  dict set result dir $stage
  dict set result db $db
  dict set result db_digest [lindex [exec sha256sum $db] 0]
  dict set result records [lmap row $::summary { expr {[lindex $row 0] eq $name ? $row : [continue]} }]
  set channel [open $stage/measured.dict w]
  puts $channel $result
  close $channel
  return $result
}

# noise band of one figure at one corner, read when first needed
proc band {figure corner} {
  if {![info exists ::bands]} {
    read_bands
  }
  return [dict get $::bands $figure $corner]
}

# a band that is measured alongside is waited for, up to ROUND_BAND_WAIT seconds
proc read_bands {} {
  set path [setting ROUND_BAND]
  set deadline [expr {[clock seconds] + [setting ROUND_BAND_WAIT 0]}]
  while {![file exists $path]} {
    if {[clock seconds] >= $deadline} {
      error "the noise band file $path is not there"
    }
    after 60000
  }
  set ::bands [dict create]
  foreach line [lrange [read_lines $path] 1 end] {
    lassign [split $line \t] stage figure corner value
    if {$stage eq "band"} {
      dict set ::bands $figure $corner $value
    }
  }
  foreach figure {setup_wns setup_tns} {
    foreach corner $::corners {
      if {![dict exists $::bands $figure $corner]} {
        error "the noise band file gives no $figure band at the $corner corner"
      }
    }
  }
  foreach kind $::electrical_kinds {
    foreach corner $::corners {
      if {![dict exists $::bands ${kind}_pin $corner]} {
        error "the noise band file gives no ${kind}_pin band at the $corner corner, which the electrical limits\
          are judged by; the band must be measured again"
      }
    }
  }
}

# the band is the spread over the start and its reroutes; a band of zero measured nothing
proc noise_band {runs} {
  set total 0.0
  foreach corner $::corners {
    foreach figure {setup_wns setup_tns hold_wns} {
      set values [lmap one $runs { dict get $one $figure $corner }]
      set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
      record band $figure $corner $spread
      if {$figure ne "hold_wns"} {
        set total [expr {$total + $spread}]
      }
    }
  }
  record band runs - [llength $runs]

  # each limit's band is the largest spread of one pin's value, over the pins that every run lists
  foreach corner $::corners {
    set values [dict create]
    foreach one $runs {
      if {![dict exists $one dir]} {
        error "a run of the noise band names no folder, so its electrical pins cannot be read"
      }
      dict for {key row} [electrical_rows [dict get $one dir]/timing_$corner.electrical] {
        dict lappend values $key [lindex $row 1]
      }
    }
    foreach kind $::electrical_kinds {
      set spread 0.0
      set pins 0
      dict for {key list} $values {
        if {[string match $kind,* $key] && [llength $list] == [llength $runs]} {
          incr pins
          set spread [expr {max($spread, [tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list])}]
        }
      }
      record band ${kind}_pin $corner [format %.6g $spread]
      record band ${kind}_pins $corner $pins
    }
  }
  if {$total <= 0.0} {
    error "the noise band is zero at every corner: the reroutes moved no setup slack"
  }
}

# edit groups of a change list: gain and boxes on routing layers
proc change_groups {path tech} {
  set below [dict create]
  set above [dict create]
  foreach line [read_lines $tech] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "cut"} {
      dict set below [lindex $fields 1] [lindex $fields 3]
      dict set above [lindex $fields 1] [lindex $fields 4]
    }
  }
  set groups [dict create]
  foreach line [read_lines $path] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      strap {
        lassign $fields - - group - layer x1 y1 x2 y2 - gain
        set boxes [list [list $layer $x1 $y1 $x2 $y2]]
      }
      via {
        set group [lindex $fields 2]
        set cut [lindex $fields 4]
        lassign [lrange $fields 13 20] bx1 by1 bx2 by2 ax1 ay1 ax2 ay2
        set gain [lindex $fields 22]
        set boxes [list [list [dict get $below $cut] $bx1 $by1 $bx2 $by2] [list [dict get $above $cut] $ax1 $ay1 $ax2 $ay2]]
      }
      default {
        continue
      }
    }
    set rows [list $line]
    if {[dict exists $groups $group]} {
      set boxes [concat [dict get $groups $group boxes] $boxes]
      set rows [concat [dict get $groups $group rows] $rows]
    }
    dict set groups $group [dict create gain $gain boxes $boxes rows $rows]
  }
  return $groups
}

# signal shapes of an export, in tiles, for coupling reach
proc index_shapes {export} {
  set ::tile 2000
  set ::levels [dict create]
  set ::by_level [dict create]
  set ::pitches [dict create]
  foreach line [read_lines $export/tech] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "routing"} {
      lassign $fields - layer level - pitch
      dict set ::levels $layer $level
      dict set ::by_level $level $layer
      dict set ::pitches $layer $pitch
    }
  }
  array unset ::tiles
  array unset ::net_boxes
  set channel [open $export/shapes r]
  set ::dbu [lindex [split [gets $channel] \t] 3]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ni {wire pin}} {
      continue
    }
    lassign $fields - net layer x1 y1 x2 y2
    if {![dict exists $::levels $layer]} {
      continue
    }
    lappend ::net_boxes($net) [list $layer $x1 $y1 $x2 $y2]
    for {set tx [expr {$x1 / $::tile}]} {$tx <= $x2 / $::tile} {incr tx} {
      for {set ty [expr {$y1 / $::tile}]} {$ty <= $y2 / $::tile} {incr ty} {
        lappend ::tiles($layer,$tx,$ty) [list $net $x1 $y1 $x2 $y2]
      }
    }
  }
  close $channel
}

# nets within the extractor's reach of boxes: ROUND_EXTRACT_TRACKS tracks beside them on their own layer (the
# extractor's lateral context), and over or under them on the layers within ROUND_EXTRACT_LEVELS levels (its
# vertical context), grown by the other layer's pitch for the fringe. The planner's keep-out of listed nets takes
# the same reach (--critical-tracks, --critical-levels)
proc nets_near {boxes {grown target}} {
  set tracks [setting ROUND_EXTRACT_TRACKS 10]
  set depth [setting ROUND_EXTRACT_LEVELS 5]
  set found [dict create]
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    if {![dict exists $::levels $layer]} {
      continue
    }
    set level [dict get $::levels $layer]
    set targets [list $layer [expr {$tracks * [dict get $::pitches $layer]}]]
    for {set step 1} {$step <= $depth} {incr step} {
      foreach other_level [list [expr {$level - $step}] [expr {$level + $step}]] {
        if {[dict exists $::by_level $other_level]} {
          set other [dict get $::by_level $other_level]
          lappend targets $other [dict get $::pitches [expr {$grown eq "target" ? $other : $layer}]]
        }
      }
    }
    foreach {target grow} $targets {
      set gx1 [expr {$x1 - $grow}]
      set gy1 [expr {$y1 - $grow}]
      set gx2 [expr {$x2 + $grow}]
      set gy2 [expr {$y2 + $grow}]
      for {set tx [expr {$gx1 / $::tile}]} {$tx <= $gx2 / $::tile} {incr tx} {
        for {set ty [expr {$gy1 / $::tile}]} {$ty <= $gy2 / $::tile} {incr ty} {
          if {![info exists ::tiles($target,$tx,$ty)]} {
            continue
          }
          foreach shape $::tiles($target,$tx,$ty) {
            lassign $shape net sx1 sy1 sx2 sy2
            if {$sx1 < $gx2 && $sx2 > $gx1 && $sy1 < $gy2 && $sy2 > $gy1} {
              dict set found $net 1
            }
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# reach of every group of a list, as group and net pairs
proc group_reach {groups} {
  set pairs {}
  dict for {group entry} $groups {
    foreach net [nets_near [dict get $entry boxes]] {
      lappend pairs [list $group $net]
    }
  }
  return $pairs
}

# groups with a box within coupling reach of a marker's box, on its layer or the layers beside it
proc groups_near_markers {groups identities} {
  set tracks [setting ROUND_COUPLING_TRACKS 2]
  set near {}
  foreach identity $identities {
    lassign $identity layer - box
    if {![dict exists $::levels $layer]
        || ![regexp {\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $box -> x1 y1 x2 y2]} {
      continue
    }
    set grow [expr {$tracks * [dict get $::pitches $layer]}]
    lassign [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $::dbu)} }] x1 y1 x2 y2
    set level [dict get $::levels $layer]
    dict for {group entry} $groups {
      foreach shape [dict get $entry boxes] {
        lassign $shape shape_layer sx1 sy1 sx2 sy2
        if {![dict exists $::levels $shape_layer] || abs([dict get $::levels $shape_layer] - $level) > 1} {
          continue
        }
        if {$sx1 <= $x2 + $grow && $sx2 >= $x1 - $grow && $sy1 <= $y2 + $grow && $sy2 >= $y1 - $grow} {
          lappend near $group
          break
        }
      }
    }
  }
  return [lsort -unique -integer $near]
}

# groups nearest to a net that gained load with no group in reach; the search widens until it
# finds one, since the extractor couples further than the reach of the first filter
proc nearest_groups {groups net} {
  if {![info exists ::net_boxes($net)]} {
    return {}
  }
  set tracks [setting ROUND_COUPLING_TRACKS 2]
  foreach factor {2 4 8 16 32} {
    set found {}
    dict for {group entry} $groups {
      foreach box [dict get $entry boxes] {
        lassign $box layer x1 y1 x2 y2
        if {![dict exists $::pitches $layer]} {
          continue
        }
        set grow [expr {$factor * $tracks * [dict get $::pitches $layer]}]
        foreach shape $::net_boxes($net) {
          lassign $shape - sx1 sy1 sx2 sy2
          if {$sx1 < $x2 + $grow && $sx2 > $x1 - $grow && $sy1 < $y2 + $grow && $sy2 > $y1 - $grow} {
            lappend found $group
            break
          }
        }
      }
    }
    if {[llength $found]} {
      return [lsort -unique $found]
    }
  }
  return {}
}

# groups that pricing or a rollback took out, as rows of the lists they came from
set banned_rows [dict create]
# signal nets of every failing path that pricing has seen, held critical by the plans that follow
set critical_nets [dict create]
# clock nets that a rejected round found loaded on a failing path's clock tree, watched by pricing from then on
set watched_clock_nets [dict create]

# the groups nearest to each clock net that a rejected round found loaded on a failing path's clock tree; the
# nets are watched by pricing from then on
proc clock_rollback {groups clocks} {
  set found {}
  dict for {net gain} $clocks {
    lappend found {*}[nearest_groups $groups $net]
    dict set ::watched_clock_nets $net 1
  }
  return [lsort -unique -integer $found]
}

# the watched clock nets that a priced list loads by more than ROUND_PRICE_MIN_FF, and the groups nearest to
# each of them
proc watched_drops {stage groups caps start_caps} {
  set loaded 0
  set found {}
  foreach net [dict keys $::watched_clock_nets] {
    if {![dict exists $caps $net] || ![dict exists $start_caps $net]} {
      error "[stage_name $stage]: watched clock net $net has no capacitance in the extraction"
    }
    if {[dict get $caps $net] - [dict get $start_caps $net] > [setting ROUND_PRICE_MIN_FF 0.001]} {
      set nearest [nearest_groups $groups $net]
      if {![llength $nearest]} {
        error "[stage_name $stage]: watched clock net $net gains load, and no group lies near it"
      }
      lappend found {*}$nearest
      incr loaded
    }
  }
  return [list $loaded [lsort -unique -integer $found]]
}

# the clock nets of failing paths in the given pricing files that the list loads by more than
# ROUND_PRICE_MIN_FF, and the groups nearest to each; such nets are watched from then on
proc priced_clock_drops {stage groups caps start_caps files} {
  set nets {}
  foreach path $files {
    if {![file exists $path]} {
      error "[stage_name $stage]: pricing wrote no clock file $path"
    }
    foreach line [read_lines $path] {
      lappend nets {*}[lsearch -all -inline -not [lrange [split $line \t] 3 end] {}]
    }
  }
  set loaded 0
  set found {}
  foreach net [lsort -unique $nets] {
    if {![dict exists $caps $net] || ![dict exists $start_caps $net]} {
      error "[stage_name $stage]: clock net $net of a failing path has no capacitance in the extraction"
    }
    set gain [expr {[dict get $caps $net] - [dict get $start_caps $net]}]
    if {$gain > [setting ROUND_PRICE_MIN_FF 0.001]} {
      set nearest [nearest_groups $groups $net]
      if {![llength $nearest]} {
        error "[stage_name $stage]: clock net $net of a failing path gains load, and no group lies near it"
      }
      lappend found {*}$nearest
      dict set ::watched_clock_nets $net 1
      incr loaded
    }
  }
  return [list $loaded [lsort -unique -integer $found]]
}

# clock load in a priced list counts only while a corner is priced below the start's setup WNS. The watch
# acts first; the failing paths' own clock trees are read when neither their nets nor the watch drop a group
proc clock_drops {stage step groups caps start_caps start_wns priced_wns data_dropped} {
  set result [dict create watched_loaded 0 clock_loaded 0 groups {}]
  set below {}
  dict for {corner wns} $priced_wns {
    if {$wns < [dict get $start_wns $corner]} {
      lappend below $corner
    }
  }
  if {![llength $below]} {
    return $result
  }
  lassign [watched_drops $stage $groups $caps $start_caps] watched_loaded watched_groups
  dict set result watched_loaded $watched_loaded
  dict set result groups $watched_groups
  if {[llength $data_dropped] || [llength $watched_groups]} {
    return $result
  }
  set files [lmap corner $below { file join $step price_$corner.clocks }]
  lassign [priced_clock_drops $stage $groups $caps $start_caps $files] clock_loaded clock_groups
  dict set result clock_loaded $clock_loaded
  dict set result groups $clock_groups
  return $result
}

proc ban {changes groups numbers} {
  if {![info exists ::banned_header]} {
    set ::banned_header {}
    foreach line [read_lines $changes] {
      if {[lindex [split $line \t] 0] in {strap via end}} {
        break
      }
      lappend ::banned_header $line
    }
  }
  foreach group $numbers {
    dict set ::banned_rows $changes,$group [dict get $groups $group rows]
  }
}

# the engine takes banned groups as groups of one list, so the banned rows of every earlier list
# are written out as a list of their own
proc banned_list {stage} {
  set rows {}
  set numbers {}
  set row_id 0
  set group_id 0
  dict for {key group_rows} $::banned_rows {
    incr group_id
    lappend numbers "banned\t$group_id"
    foreach row $group_rows {
      set fields [split $row \t]
      lset fields 1 [incr row_id]
      lset fields 2 $group_id
      lappend rows [join $fields \t]
    }
  }
  set digest [lindex [exec sha256sum << "[join $rows \n]\n"] 0]
  write_lines $stage/banned_changes.tsv [concat $::banned_header $rows [list "end\t[llength $rows]\t$digest"]]
  write_lines $stage/banned.tsv $numbers
}

proc plan {stage export} {
  set options [list plan --export $export --out $stage/plan --threads [setting ROUND_THREADS 4]]
  if {[dict size $::banned_rows]} {
    banned_list $stage
    lappend options --banned $stage/banned.tsv --previous $stage/banned_changes.tsv
  }
  if {[info exists ::baseline_option]} {
    lappend options --baseline $::baseline_option
  }
  if {[dict size $::critical_nets]} {
    write_lines $stage/critical.txt [lmap net [lsort [dict keys $::critical_nets]] { string cat "critical\t" $net }]
    lappend options --critical $stage/critical.txt --critical-levels [setting ROUND_EXTRACT_LEVELS 5] \
      --critical-tracks [setting ROUND_EXTRACT_TRACKS 10]
  }
  if {[info exists ::planning_margin]} {
    lappend options --planning-margin $::planning_margin
  }
  # a replayed list that the plan checks again and then plans on top of
  if {[setting ROUND_INITIAL {}] ne ""} {
    lappend options --initial [file normalize [setting ROUND_INITIAL]]
  }
  engine $stage plan {*}$options {*}[setting ROUND_PLAN_ARGS {}]
  return $stage/plan/changes.tsv
}

proc apply_list {stage step db changes output voltage} {
  set settings [design_settings]
  dict set settings ROUND_DB $db
  dict set settings ROUND_CHANGES $changes
  dict set settings ROUND_OUTPUT $output
  dict set settings ROUND_VOLTAGE $voltage
  dict set settings ROUND_MARKED [file rootname $output].marked
  session $stage $step apply.tcl $settings
  return [file rootname $output].marked
}

# every signal net of a failing path is held critical by the plans that follow, so that one pricing pass
# keeps the next plan clear of all of them. The timer names nets as the export does; a name that the
# export lacks is counted, and a list of which no name is found stops the round
proc hold_critical {stage iteration export names} {
  if {![info exists ::export_nets]} {
    set ::export_nets [dict create]
    foreach line [read_lines $export/nets] {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "net"} {
        dict set ::export_nets [lindex $fields 1] 1
      }
    }
  }
  set unknown 0
  foreach name $names {
    if {[dict exists $::export_nets $name]} {
      dict set ::critical_nets $name 1
    } else {
      incr unknown
    }
  }
  record [stage_name $stage] critical_nets price$iteration [dict size $::critical_nets]
  record [stage_name $stage] critical_unknown price$iteration $unknown
  if {[llength $names] && $unknown == [llength $names]} {
    error "[stage_name $stage]: none of the [llength $names] nets of the failing paths is a net of the export"
  }
}

# plan, then price the list on the timer and replan without the dropped groups until none drops
proc plan_and_price {stage start export} {
  set start_caps [spef_caps [dict get $start dir]/slow.spef]
  set voltage [supply_volts $export]
  set limit [setting ROUND_PRICE_ITERATIONS 12]
  for {set iteration 1} {$iteration <= $limit} {incr iteration} {
    set step $stage/price$iteration
    file mkdir $step
    set changes [plan $step $export]
    set groups [change_groups $changes $export/tech]
    record [stage_name $stage] groups_planned price$iteration [dict size $groups]
    if {![dict size $groups]} {
      return [list $changes $groups {} ""]
    }
    set marked [apply_list $step apply [dict get $start db] $changes $step/priced.odb $voltage]
    extract $step $step/priced.odb

    set caps [spef_caps $step/slow.spef]
    set added {}
    dict for {net femtofarads} $caps {
      if {[dict exists $start_caps $net]} {
        set delta [expr {$femtofarads - [dict get $start_caps $net]}]
        if {abs($delta) > 1e-6} {
          lappend added "added\t$net\t$delta"
        }
      }
    }
    write_lines $step/added.tsv $added
    write_lines $step/reach.tsv [lmap pair [group_reach $groups] { format "reach\t%s\t%s" {*}$pair }]
    record [stage_name $stage] loaded_nets price$iteration [llength $added]

    set dropped {}
    set critical {}
    set priced_wns [dict create]
    foreach corner $::corners {
      set settings [design_settings]
      dict set settings ROUND_DB [dict get $start db]
      dict set settings ROUND_LIBS [libraries $corner]
      dict set settings ROUND_SPEF $step/$corner.spef
      dict set settings ROUND_START_WNS [dict get $start setup_wns $corner]
      dict set settings ROUND_ADDED $step/added.tsv
      dict set settings ROUND_REACH $step/reach.tsv
      dict set settings ROUND_PRICE_MIN_FF [setting ROUND_PRICE_MIN_FF 0.001]
      dict set settings ROUND_OUT $step/price_$corner
      dict set settings ROUND_START_ELECTRICAL [dict get $start dir]/timing_$corner.electrical
      session $step price_$corner price.tcl $settings
      foreach line [read_lines $step/price_$corner.banned] {
        lappend dropped [lindex [split $line \t] 1]
      }
      set priced [figures $step/price_$corner.tsv]
      record [stage_name $stage] priced_wns $corner.price$iteration [dict get $priced priced_wns]
      record [stage_name $stage] electrical_failing $corner.price$iteration [dict get $priced electrical_failing]
      dict set priced_wns $corner [dict get $priced priced_wns]
      lappend critical {*}[read_lines $step/price_$corner.critical]

      # a loaded net on a failing path with no group in reach goes to the nearest groups
      foreach net [read_lines $step/price_$corner.unreached] {
        set nearest [nearest_groups $groups $net]
        if {![llength $nearest]} {
          error "[stage_name $stage]: $net gains load on a failing path at $corner, and no group lies near it"
        }
        lappend dropped {*}$nearest
      }
    }
    set watched [dict size $::watched_clock_nets]
    set clock_found [clock_drops $stage $step $groups $caps $start_caps [dict get $start setup_wns] $priced_wns $dropped]
    lappend dropped {*}[dict get $clock_found groups]
    if {$watched} {
      record [stage_name $stage] watched_clock_nets_loaded price$iteration [dict get $clock_found watched_loaded]
    }
    record [stage_name $stage] clock_nets_loaded price$iteration [dict get $clock_found clock_loaded]
    set dropped [lsort -unique -integer $dropped]
    record [stage_name $stage] groups_dropped price$iteration [llength $dropped]
    hold_critical $stage $iteration $export [lsort -unique $critical]
    if {![llength $dropped]} {
      return [list $changes $groups $marked $step/priced.odb]
    }
    ban $changes $groups $dropped
  }
  error "[stage_name $stage]: pricing still drops groups after $limit plans"
}

# marked nets within coupling reach of the critical nets are left to the router's checker, which rips those
# that it flags against supply metal. Ripping every marked net beside them moved the coupling of the critical
# paths by up to 0.5 fF a net, which pricing on the applied list cannot see
proc reroute_nets {stage marked names} {
  set boxes {}
  foreach net $names {
    if {[info exists ::net_boxes($net)]} {
      lappend boxes {*}$::net_boxes($net)
    }
  }
  set guarded [dict create]
  # here the critical wires are the wires of the reach, so they grow by their own layer's pitch
  foreach net [concat $names [nets_near $boxes source]] {
    dict set guarded $net 1
  }
  set rip {}
  set left {}
  foreach net [read_lines $marked] {
    if {[dict exists $guarded $net]} {
      lappend left $net
    } else {
      lappend rip $net
    }
  }
  write_lines $stage/reroute_nets.txt $rip
  write_lines $stage/guarded_nets.txt $left
  record [stage_name $stage] nets_guarded - [llength $left]
  return $stage/reroute_nets.txt
}

# reroute the nets that a list disturbs, with held nets kept as they are
proc reroute {stage db nets_file held_file output threads} {
  set work $stage/reroute
  file mkdir $work
  file delete $work/stuck_pins.txt
  set base [dict create ROUND_WORK $work ROUND_HELD $held_file ROUND_DB $db ROUND_NETS $nets_file \
    ROUND_OUTPUT $output ROUND_SIGNAL_LAYERS [setting ROUND_SIGNAL_LAYERS] \
    ROUND_CLOCK_LAYERS [setting ROUND_CLOCK_LAYERS] ROUND_LAYER_ADJUSTMENT [setting ROUND_LAYER_ADJUSTMENT 0.25] \
    ROUND_ROUTE_ARGS [setting ROUND_ROUTE_ARGS {}] ROUND_ROUTE_PASSES [setting ROUND_ROUTE_PASSES 16] \
    ROUND_ROUTE_STALL [setting ROUND_ROUTE_STALL 2]]
  session $stage reroute_prepare reroute.tcl [dict merge $base {ROUND_STEP prepare}] [expr {min($threads, 4)}]
  if {![llength [read_lines $work/rip.txt]]} {
    file copy -force $db $output
    write_lines $work/ripped.txt {}
    write_lines $work/changed.txt {}
    record [stage_name $stage] nets_ripped - 0
    return {}
  }

  # a pin that loses its access stops the router; its net is ripped too and the route starts again
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {session $stage reroute_route$attempt reroute.tcl [dict merge $base {ROUND_STEP route}] $threads} message]
    if {!$failed} {
      break
    }
    set channel [open $stage/reroute_route$attempt.log r]
    set stuck [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {![llength $stuck] || $attempt == 3} {
      error $message
    }
    set pins [concat [expr {[file exists $work/stuck_pins.txt] ? [read_lines $work/stuck_pins.txt] : {}}] \
      [lmap {- pin} $stuck { set pin }]]
    write_lines $work/stuck_pins.txt [lsort -unique $pins]
    note "[stage_name $stage]: [llength $pins] pins without access, their nets are rerouted too"
  }
  set passes [read_lines $work/passes.txt]
  record [stage_name $stage] router_passes - [llength $passes]
  record [stage_name $stage] router_violations - [lindex $passes end]
  record [stage_name $stage] router_pass_counts - [join $passes ,]
  session $stage reroute_splice reroute.tcl [dict merge $base {ROUND_STEP splice}]
  # the router and the splice rewrite signal nets only, so the result's supply shapes must be the applied
  # database's, shape by shape; a difference is a fault of the flow and stops the reroute
  session $stage supply_check supply_check.tcl [dict create ROUND_APPLIED_DB $db ROUND_RESULT_DB $output]
  record [stage_name $stage] supply_shapes - match
  record [stage_name $stage] nets_ripped - [llength [read_lines $work/ripped.txt]]
  record [stage_name $stage] nets_rewired - [llength [read_lines $work/changed.txt]]
  record [stage_name $stage] held_flagged - [llength [read_lines $work/held_marked.txt]]
  return [read_lines $work/ripped.txt]
}

# pins of a timer's electrical file by kind and pin, each as net, value, limit and whether it is over
proc electrical_rows {path} {
  set lines [read_lines $path]
  if {[lindex $lines 0] ne "kind\tpin\tnet\tvalue\tlimit\tstatus"} {
    error "$path is no electrical file of the timer"
  }
  set rows [dict create]
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    lassign $fields kind pin net value limit status
    if {[llength $fields] != 6 || $kind ni $::electrical_kinds || ![string is double -strict $value]
        || ![string is double -strict $limit] || $status ni {over near}} {
      error "unreadable line of $path: $line"
    }
    dict set rows $kind,$pin [list $net $value $limit [expr {$status eq "over"}]]
  }
  return $rows
}

# every pin over its limit in the result or at the start, at each corner, against the start: new (it met
# its limit at the start), worse (it rose by more than its limit's band), held or cleared
proc electrical_judged {start result} {
  set judged {}
  foreach corner $::corners {
    set before [electrical_rows [dict get $start dir]/timing_$corner.electrical]
    set after [electrical_rows [dict get $result dir]/timing_$corner.electrical]
    foreach key [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
      lassign [split $key ,] kind pin
      set failed_before [expr {[dict exists $before $key] && [lindex [dict get $before $key] 3]}]
      set fails [expr {[dict exists $after $key] && [lindex [dict get $after $key] 3]}]
      if {!$failed_before && !$fails} {
        continue
      }
      set allowed [band ${kind}_pin $corner]
      lassign [expr {[dict exists $after $key] ? [dict get $after $key] : [dict get $before $key]}] net value limit -
      set old [expr {[dict exists $before $key] ? [lindex [dict get $before $key] 1] : "-"}]
      if {!$fails} {
        set verdict cleared
        set value [expr {[dict exists $after $key] ? $value : "-"}]
      } elseif {!$failed_before} {
        set verdict new
      } elseif {$value > $old + $allowed} {
        set verdict worse
      } else {
        set verdict held
      }
      lappend judged [list $corner $kind $pin $net $old $value $limit $allowed $verdict]
    }
  }
  return $judged
}

proc write_electrical_judged {path judged} {
  write_lines $path [linsert [lmap row $judged { join $row \t }] 0 "corner\tkind\tpin\tnet\tstart\tvalue\tlimit\tband\tverdict"]
}

# the acceptance bars; returns the failures and the nets behind them
proc judge {stage start result} {
  set failures {}
  set nets {}
  set clocks [dict create]
  set clock_rows {}
  foreach corner $::corners {
    set wns_floor [expr {[dict get $start setup_wns $corner] - [band setup_wns $corner]}]
    set tns_floor [expr {[dict get $start setup_tns $corner] - [band setup_tns $corner]}]
    set wns_fails [expr {[dict get $result setup_wns $corner] < $wns_floor}]
    set tns_fails [expr {[dict get $result setup_tns $corner] < $tns_floor}]
    if {$wns_fails} {
      lappend failures "setup WNS at $corner [dict get $result setup_wns $corner] below [format %.4f $wns_floor] ns"
    }
    if {$tns_fails} {
      lappend failures "setup TNS at $corner [dict get $result setup_tns $corner] below [format %.4f $tns_floor] ns"
    }

    # start slack of each endpoint that was below the floor already
    set before [dict create]
    foreach line [read_lines [dict get $start dir]/timing_$corner.paths] {
      set fields [split $line \t]
      dict set before [lindex $fields 0],[lindex $fields 1] [lindex $fields 2]
    }
    set new_hold 0
    set failing [dict create]
    foreach line [read_lines [dict get $result dir]/timing_$corner.paths] {
      set fields [split $line \t]
      lassign $fields kind endpoint slack
      set key $kind,$endpoint
      if {$kind eq "hold"} {
        if {![dict exists $before $key]} {
          incr new_hold
          lappend nets {*}[lrange $fields 3 end]
          dict set failing $key 1
        }
        continue
      }
      set worse [expr {![dict exists $before $key] || $slack < [dict get $before $key] - [band setup_tns $corner]}]
      if {($wns_fails && $slack < $wns_floor) || ($tns_fails && $slack < 0 && $worse)} {
        lappend nets {*}[lrange $fields 3 end]
        dict set failing $key 1
      }
    }

    # clock nets that take slack from a failing path without being among its nets (a hold path's capturing
    # tree, a setup path's tree up to the register pin that its input delay is timed against), where they
    # gained load against the start at this corner
    if {[dict size $failing]} {
      set start_caps [spef_caps [dict get $start dir]/$corner.spef]
      set result_caps [spef_caps [dict get $result dir]/$corner.spef]
      foreach line [read_lines [dict get $result dir]/timing_$corner.clocks] {
        set fields [split $line \t]
        lassign $fields kind endpoint
        if {![dict exists $failing $kind,$endpoint]} {
          continue
        }
        foreach net [lsearch -all -inline -not [lrange $fields 3 end] {}] {
          if {![dict exists $start_caps $net] || ![dict exists $result_caps $net]} {
            error "[stage_name $stage]: clock net $net of the path to $endpoint has no capacitance in the extraction at $corner"
          }
          set gain [expr {[dict get $result_caps $net] - [dict get $start_caps $net]}]
          lappend clock_rows [join [list $corner $kind $endpoint $net [format %.4f $gain]] \t]
          if {$gain > [setting ROUND_PRICE_MIN_FF 0.001]} {
            dict set clocks $net [expr {max($gain, [dict exists $clocks $net] ? [dict get $clocks $net] : 0.0)}]
          }
        }
      }
    }
    if {$new_hold} {
      lappend failures "$new_hold endpoints miss hold at $corner that met it at the start"
    }
    if {[dict get $result unannotated $corner] > [dict get $start unannotated $corner]} {
      lappend failures "[dict get $result unannotated $corner] drivers without parasitics at $corner"
    }
  }

  # electrical limits, pin by pin against the start
  set judged [electrical_judged $start $result]
  write_electrical_judged [dict get $result dir]/electrical.tsv $judged
  foreach row $judged {
    lassign $row corner kind pin net old value limit allowed verdict
    if {$verdict eq "new"} {
      lappend failures "max $kind at $corner on $pin ($net) $value over its limit of $limit, which it met at the start"
    } elseif {$verdict eq "worse"} {
      lappend failures "max $kind at $corner on $pin ($net) $value over its limit of $limit, up from $old by more than the band of $allowed"
    } else {
      continue
    }
    if {$net ne "-"} {
      lappend nets $net
    }
  }
  set new [new_violations $start $result]
  write_lines [dict get $result dir]/new_markers.txt [lmap identity $new { join $identity \t }]
  if {[llength $new]} {
    set shorts [llength [lsearch -all -index 1 $new Short]]
    lappend failures "[llength $new] router violations that the start lacks, $shorts of them shorts"
    foreach identity $new {
      foreach source [lindex $identity 3] {
        if {[regexp {^net:(\S+)$} $source -> net]} {
          lappend nets $net
        }
      }
    }
  }
  if {[dict get $result opens] > 0} {
    lappend failures "[dict get $result opens] open signal nets"
    lappend nets {*}[read_lines [dict get $result dir]/opens.txt]
  }
  if {[dict get $result held_changed] > 0} {
    lappend failures "[dict get $result held_changed] dont-touch or clock nets changed"
    lappend nets {*}[read_lines [dict get $result dir]/held_changed.txt]
  }
  write_lines [dict get $result dir]/clock_load.tsv [linsert $clock_rows 0 "corner\tkind\tendpoint\tnet\tgain_ff"]
  return [list $failures [lsort -unique $nets] $clocks]
}

# a copy of the start's export in which the given nets are critical
proc critical_export {stage export nets start} {
  set copy $stage/export
  file delete -force $copy
  file mkdir $copy
  foreach name {tech grid loads shapes tracks} {
    file link -symbolic $copy/$name [file normalize $export/$name]
  }
  set setup [dict get $start setup_wns slow]
  set lines {}
  set channel [open $export/nets r]
  set header [gets $channel]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "net" && [lindex $fields 1] in $nets} {
      lset fields 2 $setup
      lset fields 3 0
    }
    lappend lines [join $fields \t]
  }
  close $channel
  write_lines $copy/nets [linsert $lines 0 $header]
  return $copy
}

# the start is measured once and shared by the runs that follow from it
# judged as an owner signs a block off: setup and hold slack non-negative at both corners, no router
# marker that the start lacks, no open net
proc owner_judge {start result} {
  set failures {}
  set repairable 1
  foreach corner $::corners {
    foreach figure {setup_wns hold_wns} {
      if {[dict get $result $figure $corner] < 0.0} {
        lappend failures "$figure at $corner [dict get $result $figure $corner] ns"
        set repairable 0
      }
    }
  }
  set new [new_violations $start $result]
  write_lines [dict get $result dir]/new_markers.txt [lmap identity $new { join $identity \t }]
  if {[llength $new]} {
    lappend failures "[llength $new] router violations that the start lacks, [llength [lsearch -all -index 1 $new Short]] of them shorts"
  }
  if {[dict get $result opens] > 0} {
    lappend failures "[dict get $result opens] open signal nets"
  }

  # the round's electrical rule is recorded beside the verdict and does not change it
  set judged [electrical_judged $start $result]
  write_electrical_judged [dict get $result dir]/electrical.tsv $judged
  return [dict create failures $failures repairable $repairable electrical $judged]
}

# a script's list applied to the start, rerouted, measured and judged as an owner would
proc script_result {stage start changes name} {
  # with ROUND_REUSE, a result that an earlier run routed from the same list is measured again as it is
  set digest [lindex [exec sha256sum $changes] 0]
  set record $stage/result.changes.sha256
  if {[setting ROUND_REUSE 0] && [file exists $stage/result.odb] && [file exists $record]
      && [lindex [read_lines $record] 0] eq $digest} {
    note "$name: the result routed from this list by an earlier run is measured again"
    record $name reused - 1
    set passes [read_lines $stage/reroute/passes.txt]
    record $name router_passes - [llength $passes]
    record $name router_pass_counts - [join $passes ,]
  } else {
    file delete $record
    set marked [apply_list $stage apply [dict get $start db] $changes $stage/applied.odb [supply_volts [dict get $start dir]/export]]
    if {[catch {
      reroute $stage $stage/applied.odb $marked [dict get $start dir]/held.txt $stage/result.odb [setting ROUND_THREADS 4]
    } message]} {
      note "$name: $message"
      return [dict create failures [list "the reroute did not finish: $message"] repairable 0]
    }
    write_lines $record [list $digest]
  }
  set result [measure $stage/result $stage/result.odb $start]
  set verdict [owner_judge $start $result]
  foreach failure [dict get $verdict failures] {
    note "$name: $failure"
  }
  set failing 0
  foreach corner $::corners {
    foreach kind $::electrical_kinds {
      record $name ${kind}_over $corner [dict get $result ${kind}_violators $corner]
    }
    set pins [lmap row [dict get $verdict electrical] {
      expr {[lindex $row 0] eq $corner && [lindex $row end] in {new worse} ? [lindex $row 2] : [continue]}
    }]
    record $name electrical_fails $corner [llength $pins]
    incr failing [llength $pins]
    if {[llength $pins]} {
      note "$name: [llength $pins] pins at $corner fail the round's electrical rule: [join [lrange $pins 0 4] {, }]"
    }
  }
  dict set verdict electrical_pass [expr {!$failing}]
  dict set verdict result $result
  return $verdict
}

# both nets' drops of a list applied to a copy of the start, before any reroute. The copy is exported with
# the start's parasitics and workload, so its currents must be the start's to the last digit
proc applied_drops {stage db start} {
  set name [stage_name $stage]
  set from [dict get $start dir]
  set settings [design_settings]
  dict set settings ROUND_DB $db
  foreach corner {slow typical fast} {
    dict set settings ROUND_SPEF_[string toupper $corner] $from/$corner.spef
    dict set settings ROUND_LIBS_[string toupper $corner] [libraries $corner]
  }
  dict set settings ROUND_VCD [setting ROUND_VCD]
  dict set settings ROUND_SCOPE [setting ROUND_SCOPE]
  dict set settings ROUND_EXPORT $stage/export
  dict set settings ROUND_UNITS $stage/units.lib
  session $stage export export.tcl $settings
  if {[read_lines $stage/export/loads] ne [read_lines $from/export/loads]} {
    error "$name: the export of the applied copy gives other currents than the start's"
  }

  engine $stage solve solve --export $stage/export --out $stage/solve
  set log [session $stage grid_analysis grid_analysis.tcl [dict create ROUND_DB $db ROUND_EXPORT $stage/export ROUND_OUT $stage \
    ROUND_RC [setting ROUND_RC {}] ROUND_UNITS $stage/units.lib]]
  set channel [open $log r]
  set text [read $channel]
  close $channel
  set warning [source_warning $text]
  if {$warning ne ""} {
    error "$name: the analysis did not take its sources from the supply pins: $warning"
  }

  # the analysis must carry the export's load, as on a measured database
  set load [dict get [figures $stage/analysis.tsv] load_amperes]
  set volts [supply_volts $stage/export]
  set reports [regexp -all -inline {Total power\s*:\s*(\S+) W} $text]
  if {[llength $reports] != 4} {
    error "$name: the analysis log gives [expr {[llength $reports] / 2}] power reports, not two"
  }
  foreach {- power} $reports {
    if {abs($power / $volts - $load) > 0.01 * $load} {
      error "$name: the analysis drew [expr {$power / $volts}] A, the export [set load] A"
    }
  }

  set engine_drops [worst_drops $stage/solve/summary.tsv]
  set limit [setting ROUND_AGREEMENT 2.0]
  set drops [dict create]
  dict for {net flow_mv} [worst_drops $stage/analysis.tsv] {
    if {![dict exists $engine_drops $net]} {
      error "$name: the engine gives no worst drop for $net"
    }
    set engine_mv [dict get $engine_drops $net]
    set percent [expr {100.0 * abs($engine_mv - $flow_mv) / $flow_mv}]
    record $name drop_analysis $net $flow_mv
    record $name drop_engine $net $engine_mv
    record $name agreement_pct $net [format %.3f $percent]
    if {$percent > $limit} {
      error "$name: worst drop on $net is $engine_mv mV by the engine and $flow_mv mV by the analysis, [format %.2f $percent]% apart"
    }
    dict set drops $net $engine_mv
  }
  return $drops
}

# higher share of the start's engine drop over the supply nets
proc pitch_share {pitch drops start} {
  set shares {}
  dict for {net start_mv} $start {
    if {![dict exists $drops $net]} {
      error "pitch $pitch has no engine drop for $net"
    }
    lappend shares [expr {double([dict get $drops $net]) / $start_mv}]
  }
  return [tcl::mathfunc::max {*}$shares]
}

# what the search knows from its parts: the start's drops, every pitch's share before its reroute and the
# order that they give, and the verdict and final share of each pitch that has a reroute summary
proc search_state {applied parts} {
  set start [dict create]
  set before [dict create]
  set lists [dict create]
  foreach part $applied {
    foreach line [lrange [read_lines $part/summary.tsv] 1 end] {
      lassign [split $line \t] stage figure where value
      if {$stage eq "start" && $figure eq "drop_engine"} {
        dict set start $where $value
      } elseif {[regexp {^pitch([\d.]+)/applied$} $stage -> pitch]} {
        if {$figure eq "drop_engine"} {
          dict set before $pitch $where $value
        } elseif {$figure eq "list_sha256"} {
          dict set lists $pitch $value
        }
      }
    }
  }
  if {[dict size $start] < 2} {
    error "the measured pitches give the start's drop for [dict size $start] supply nets, not for both"
  }
  if {![dict size $before]} {
    error "no pitch was measured before its reroute"
  }
  set shares [dict create]
  dict for {pitch drops} $before {
    dict set shares $pitch [pitch_share $pitch $drops $start]
  }

  # by share, lowest first; equal shares go coarser first
  set ranked [lsort -real -index 1 [lsort -real -decreasing -index 0 [lmap pitch [dict keys $shares] {
    list $pitch [dict get $shares $pitch]
  }]]]
  set order [lmap entry $ranked { lindex $entry 0 }]

  set outcomes [dict create]
  foreach part $parts {
    if {![file exists $part/summary.tsv]} {
      continue
    }
    set figures [dict create]
    foreach line [lrange [read_lines $part/summary.tsv] 1 end] {
      lassign [split $line \t] stage figure where value
      if {[regexp {^pitch([\d.]+)$} $stage -> pitch]} {
        dict set figures $pitch $figure $where $value
      }
    }
    dict for {pitch found} $figures {
      if {![dict exists $shares $pitch]} {
        error "pitch $pitch was rerouted but not measured before its reroute"
      }
      if {![dict exists $found owner_pass -]} {
        error "pitch $pitch has no verdict (owner_pass)"
      }
      if {![dict exists $found list_sha256 -] || ![dict exists $lists $pitch]
          || [dict get $found list_sha256 -] ne [dict get $lists $pitch]} {
        error "pitch $pitch was rerouted from another list than the one measured before its reroute"
      }
      set final [dict create]
      if {[dict exists $found drop_engine]} {
        set final [dict get $found drop_engine]
      }
      dict set outcomes $pitch [dict create pass [dict get $found owner_pass -] share [pitch_share $pitch $final $start]]
    }
  }
  return [dict create start $start shares $shares order $order outcomes $outcomes \
    coarsest [tcl::mathfunc::max {*}$order]]
}

# the batches that the rule reroutes, given what has been rerouted so far. The first batch holds the
# coarsest pitch, which is always rerouted, and the lowest shares; each later one the lowest shares left.
# After each batch the search stops when a passing pitch's final share is no higher than the share before
# the reroute of every pitch left. Returns the batches done, the next batch and the stop
proc search_walk {state size} {
  if {![string is integer -strict $size] || $size < 1} {
    error "the search's batch size must be a whole number of pitches from 1, not $size"
  }
  set order [dict get $state order]
  set coarsest [dict get $state coarsest]
  set outcomes [dict get $state outcomes]
  set done {}
  set batches {}
  set batch [concat [list $coarsest] [lrange [lsearch -all -inline -not -exact $order $coarsest] 0 $size-2]]
  while {1} {
    set missing [lmap pitch $batch { expr {[dict exists $outcomes $pitch] ? [continue] : $pitch} }]
    if {[llength $missing]} {
      return [dict create batches $batches next $missing stop {} done $done]
    }
    lappend batches $batch
    lappend done {*}$batch
    set left [lmap pitch $order { expr {$pitch in $done ? [continue] : $pitch} }]
    if {![llength $left]} {
      return [dict create batches $batches next {} stop [dict create rule all_rerouted] done $done]
    }
    set best ""
    foreach pitch [lmap pitch $order { expr {$pitch in $done ? $pitch : [continue]} }] {
      if {[dict get $outcomes $pitch pass] && ($best eq "" || [dict get $outcomes $pitch share] < [dict get $outcomes $best share])} {
        set best $pitch
      }
    }
    set next [lindex $left 0]
    if {$best ne "" && [dict get $outcomes $best share] <= [dict get $state shares $next]} {
      return [dict create batches $batches next {} done $done stop [dict create rule passing_no_higher pitch $best \
        share [dict get $outcomes $best share] left $next left_share [dict get $state shares $next]]]
    }
    set batch [lrange $left 0 $size-1]
  }
}

proc measure_start {} {
  set db [file normalize [setting ROUND_DB]]
  set from [setting ROUND_START_FROM {}]
  if {$from eq ""} {
    note "start: $db"
    set start [measure $::out/start $db]
  } else {
    set path [file normalize $from]/start/measured.dict
    if {![file exists $path]} {
      error "no measured start in $from"
    }
    set channel [open $path r]
    set start [read $channel]
    close $channel
    if {[dict get $start db] ne $db || [dict get $start db_digest] ne [lindex [exec sha256sum $db] 0]} {
      error "the start in $from was measured on another database than $db"
    }
    note "start: $db, as measured in $from"
    foreach row [dict get $start records] {
      record {*}$row
    }

    # a start measured before the routing check joined the measurement gets it now, once
    if {![file exists [dict get $start dir]/violations.tsv]} {
      set violations [routing_check [dict get $start dir] $db]
      record start router_violations - [llength $violations]
    }
  }
  index_shapes [dict get $start dir]/export
  return $start
}

switch $mode {
  start {
    measure_start
  }

  violations {
    # signoff's routing check of one database (ROUND_DB), for a result measured before it joined the steps
    set violations [routing_check $out [file normalize [setting ROUND_DB]]]
    record violations router_violations - [llength $violations]
  }

  replay {
    # the handed-back list of a run (ROUND_RUN) on a fresh copy of the start, set against the run's own
    # database with that list applied, before its reroute
    set run [file normalize [setting ROUND_RUN]]
    set handback ""
    foreach line [lrange [read_lines $run/summary.tsv] 1 end] {
      lassign [split $line \t] stage figure where value
      if {$stage eq "result" && $figure eq "handback"} {
        set handback $value
      }
    }
    if {$handback eq ""} {
      error "$run/summary.tsv names no handed-back result"
    }
    if {$handback eq "start"} {
      error "the run handed back its start, so there is no list to replay"
    }
    set prices [lsort -dictionary [glob -nocomplain -directory $run/$handback -type d price*]]
    set reference [lindex $prices end]/priced.odb
    if {![file exists $reference]} {
      error "no applied database of $handback in $run"
    }
    record replay list - $run/$handback/changes.tsv

    set db [file normalize [setting ROUND_DB]]
    file copy -force $db $out/copy.odb
    set before [lindex [exec sha256sum $out/copy.odb] 0]
    record replay start_odb_sha256 - $before
    set voltage [supply_volts [file normalize [setting ROUND_START_FROM]]/start/export]
    apply_list $out apply $out/copy.odb $run/$handback/changes.tsv $out/replayed.odb $voltage
    if {[lindex [exec sha256sum $out/copy.odb] 0] ne $before} {
      error "apply wrote its input database"
    }

    set digests [dict create]
    foreach {name path} [list replayed $out/replayed.odb run $reference] {
      session $out def_$name write_def.tcl [dict create ROUND_DB $path ROUND_DEF $out/$name.def]
      dict set digests $name [lindex [exec sha256sum $out/$name.def] 0]
      record replay ${name}_def_sha256 - [dict get $digests $name]
      record replay ${name}_odb_sha256 - [lindex [exec sha256sum $path] 0]
    }
    set same [expr {[dict get $digests replayed] eq [dict get $digests run]}]
    record replay same_def - $same
    if {!$same} {
      error "the replayed copy differs from the run's applied database (see $out/replayed.def and $out/run.def)"
    }
    note "replay: the copy's DEF equals the run's"
  }

  replay-list {
    # a list written on another database (ROUND_LIST) replayed on this start by the engine, with ROUND_ORIGIN
    # naming an export of the list's own database where the list carries no technology inputs digest. The kept
    # rows are applied to a copy of the start and measured with no reroute, so that the drop of the replay
    # alone is read by the engine and by the flow's analysis
    set start [measure_start]
    set list [file normalize [setting ROUND_LIST]]
    record replay_list list - $list
    record replay_list list_sha256 - [lindex [exec sha256sum $list] 0]
    set options [list replay --export [dict get $start dir]/export --changes $list --out $out/replay \
      --threads [setting ROUND_THREADS 4]]
    if {[setting ROUND_ORIGIN {}] ne ""} {
      lappend options --origin [file normalize [setting ROUND_ORIGIN]]
    }
    engine $out replay {*}$options {*}[setting ROUND_PLAN_ARGS {}]
    foreach line [read_lines $out/replay/summary.tsv] {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        replay_groups - replay_rows {
          lassign $fields figure kept trimmed dropped
          foreach outcome {kept trimmed dropped} {
            record replay_list $figure $outcome [set $outcome]
          }
        }
        replay_reason {
          lassign $fields - reason groups rows
          record replay_list reason_groups $reason $groups
          record replay_list reason_rows $reason $rows
        }
      }
    }
    file copy -force $out/replay/changes.tsv $out/changes.tsv
    record replay_list kept_sha256 - [lindex [exec sha256sum $out/changes.tsv] 0]
    set stage $out/applied
    file mkdir $stage
    apply_list $stage apply [dict get $start db] $out/changes.tsv $stage/applied.odb \
      [supply_volts [dict get $start dir]/export]
    set drops [applied_drops $stage $stage/applied.odb $start]
    dict for {net mv} $drops {
      set before [dict get $start engine_drop $net]
      record replay_list drop_cut_pct $net [format %.2f [expr {100.0 * ($before - $mv) / $before}]]
    }
  }

  run {
    set start [measure_start]
    if {[setting ROUND_BASELINE {}] ne ""} {
      set values {}
      foreach line [read_lines [setting ROUND_BASELINE]] {
        lassign [split $line \t] stage figure net value
        if {$stage eq "baseline" && $figure eq "drop_engine"} {
          lappend values $net=$value
        }
      }
      if {[llength $values]} {
        set baseline_option [join $values ,]
      } else {
        note "no baseline run kept the bars, so the target follows from the start alone"
      }
    }

    # planning margin: 3% of the target level, the larger net's for both
    set margin 0.0
    dict for {net start_mv} [dict get $start engine_drop] {
      set level [expr {0.8 * $start_mv}]
      if {[info exists baseline_option]} {
        foreach pair [split $baseline_option ,] {
          lassign [split $pair =] name value
          if {$name eq $net} {
            set level [expr {min($level, $value)}]
          }
        }
      }
      set margin [expr {max($margin, 0.03 * $level)}]
    }
    set ::planning_margin [format %.4f $margin]
    record plan planning_margin_mv - $::planning_margin

    set critical {}
    set handback $start
    set handback_name start
    for {set number 1} {$number <= [setting ROUND_ROUNDS 3]} {incr number} {
      set stage $out/round$number
      file mkdir $stage
      set export [expr {[llength $critical] ? [critical_export $stage [dict get $start dir]/export $critical $start] : "[dict get $start dir]/export"}]
      lassign [plan_and_price $stage $start $export] changes groups marked applied
      if {![dict size $groups]} {
        note "round$number: the plan holds no edit"
        break
      }
      file copy -force $changes $stage/changes.tsv
      set reroute_list [reroute_nets $stage $marked [lsort -unique [concat [dict keys $::critical_nets] $critical]]]
      reroute $stage $applied $reroute_list [dict get $start dir]/held.txt $stage/result.odb [setting ROUND_THREADS 4]
      set result [measure $stage/result $stage/result.odb $start]
      lassign [judge $stage $start $result] failures nets clocks

      # the deck from M1 up on windows around the edits and the rewired nets, against the same windows of the
      # start; its failing markers are rolled back as the router's are. The router also moves neighbours of the
      # ripped nets, so the nets whose wiring changed are given, not the ripped ones
      set deck_failing [deck_round $stage [dict get $start db] $stage/result.odb $stage/changes.tsv \
        $stage/reroute/changed.txt [setting ROUND_THREADS 4]]
      foreach {figure value} [string map {\t " " \n " "} [join [read_lines $stage/deck/compare/summary.tsv] \n]] {
        if {[string match new* $figure] || [string match rerouted_own* $figure]} {
          record round$number deck_$figure - $value
        }
      }
      if {[llength $deck_failing]} {
        set rules [lsort -unique [lmap identity $deck_failing { lindex $identity 1 }]]
        lappend failures "[llength $deck_failing] deck markers that the start lacks ([join $rules {, }])"
        write_lines $stage/result/new_markers.txt [concat [read_lines $stage/result/new_markers.txt] \
          [lmap identity $deck_failing { join $identity \t }]]
      }
      foreach failure $failures {
        note "round$number: $failure"
      }
      record round$number accepted - [expr {![llength $failures]}]
      if {![llength $failures]} {
        set handback $result
        set handback_name round$number
        break
      }

      # roll back what lies near the failing nets or a new marker, else what moved them, else half the list
      set markers_new [lmap line [read_lines $stage/result/new_markers.txt] { split $line \t }]
      set near [lsort -unique -integer [concat [lmap pair [group_reach $groups] {
        expr {[lindex $pair 1] in $nets ? [lindex $pair 0] : [continue]}
      }] [groups_near_markers $groups $markers_new]]]

      # a clock net that a failing path's timing reads and that gained load takes the groups nearest to it,
      # not every group in the extractor's reach of a net that spans the die, and pricing watches it from here
      set clock_groups [clock_rollback $groups $clocks]
      record round$number clock_nets_loaded - [dict size $clocks]
      record round$number clock_groups - [llength $clock_groups]
      set near [lsort -unique -integer [concat $near $clock_groups]]
      set how near
      if {![llength $near]} {
        set how moved
        set changed [read_lines $stage/result/changed.txt]
        set moved [lmap net $nets { expr {$net in $changed ? $net : [continue]} }]
        set neighbours {}
        foreach net $moved {
          if {[info exists ::net_boxes($net)]} {
            lappend neighbours {*}[nets_near $::net_boxes($net)]
          }
        }
        set ripped [read_lines $stage/reroute/ripped.txt]
        dict for {group entry} $groups {
          foreach net [nets_near [dict get $entry boxes]] {
            if {$net in $ripped && ($net in $moved || $net in $neighbours)} {
              lappend near $group
              break
            }
          }
        }
      }
      if {![llength $near]} {
        set how half
        set ranked [lsort -real -index 1 [lmap group [dict keys $groups] { list $group [dict get $groups $group gain] }]]
        set near [lmap entry [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]] { lindex $entry 0 }]
        if {![llength $near]} {
          set near [dict keys $groups]
        }
      }
      record round$number rollback $how [llength $near]
      ban $changes $groups $near
      set critical [lsort -unique [concat $critical $nets]]
    }

    record result handback - $handback_name
    file delete $out/handback.odb
    file link -symbolic $out/handback.odb [dict get $handback db]
    foreach net [dict keys [dict get $start drop]] {
      set before [dict get $start drop $net]
      set after [dict get $handback drop $net]
      record result drop_cut_pct $net [format %.2f [expr {100.0 * ($before - $after) / $before}]]
    }
    note "handed back: $handback_name"
  }

  noise {
    set bands [dict create]
    foreach figure {setup_wns setup_tns} {
      foreach corner $corners {
        dict set bands $figure $corner 0.0
      }
    }
    set start [measure_start]
    # the band's collect step reads the start's electrical pins from here
    record start measured_in - [dict get $start dir]

    # the nets a round would reroute, from a plan that is applied to a scratch copy only
    set stage $out/plan
    file mkdir $stage
    set changes [plan $stage [dict get $start dir]/export]
    set marked [apply_list $stage apply [dict get $start db] $changes $stage/applied.odb [supply_volts [dict get $start dir]/export]]
    set marked_nets [read_lines $marked]
    set least [setting ROUND_NOISE_MIN_NETS 20]
    set held [read_lines [dict get $start dir]/held.txt]
    set routed {}
    foreach line [read_lines [dict get $start dir]/export/nets] {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "net" && [lindex $fields 1] ni $held && [info exists ::net_boxes([lindex $fields 1])]} {
        lappend routed [lindex $fields 1]
      }
    }
    set count [expr {max($least, [llength $marked_nets])}]
    record plan nets_to_reroute - $count

    # each reroute rips a different set of as many nets as the round, since this router gives the
    # same wiring for the same nets whatever its thread count
    set runs [list $start]
    set run [setting ROUND_NOISE_FIRST 0]
    foreach threads [setting ROUND_NOISE_THREADS {4 3 2}] {
      set stage $out/threads$threads
      file mkdir $stage
      set step [expr {max(1, [llength $routed] / $count)}]
      set nets {}
      for {set index $run} {[llength $nets] < $count && $index < [llength $routed]} {incr index $step} {
        lappend nets [lindex $routed $index]
      }
      write_lines $stage/nets.txt [lsort -unique $nets]
      reroute $stage [dict get $start db] $stage/nets.txt [dict get $start dir]/held.txt $stage/result.odb $threads
      lappend runs [measure $stage/result $stage/result.odb $start]
      incr run
    }

    # a part of a band measured side by side leaves the spread to the collect step
    if {[setting ROUND_NOISE_PART 0]} {
      note "done"
      file copy -force $out/progress.tsv $out/summary.tsv
      exit 0
    }
    noise_band $runs
  }

  collect-noise {
    # the band over the start and the reroutes of every part
    set runs {}
    foreach part [setting ROUND_PARTS] {
      set found [dict create]
      foreach line [lrange [read_lines $part/summary.tsv] 1 end] {
        lassign [split $line \t] stage figure where value
        if {$stage eq "start" && [llength $runs]} {
          continue
        }
        record $stage $figure $where $value
        if {($stage eq "start" || [string match */result $stage]) && $figure in {setup_wns setup_tns hold_wns}} {
          dict set found $stage $figure $where $value
        }
        if {$stage eq "start" && $figure eq "measured_in"} {
          dict set found start dir $value
        } elseif {[string match */result $stage] && [dict exists $found $stage]} {
          dict set found $stage dir $part/$stage
        }
      }
      dict for {stage figures} $found {
        lappend runs $figures
      }
    }
    noise_band $runs
  }

  baseline-applied {
    # each pitch's list on a copy of the start, measured with no reroute: signal wiring adds no supply metal
    set start [measure_start]
    set tech [dict get $start dir]/export/tech
    set volts [supply_volts [dict get $start dir]/export]
    foreach pitch [setting ROUND_PITCHES] {
      set stage $out/pitch$pitch/applied
      file mkdir $stage
      engine $stage plan plan --export [dict get $start dir]/export --out $stage/plan --policy baseline --pitch $pitch \
        --threads [setting ROUND_THREADS 4] {*}[setting ROUND_PLAN_ARGS {}]
      record pitch$pitch/applied groups - [dict size [change_groups $stage/plan/changes.tsv $tech]]
      record pitch$pitch/applied list_sha256 - [lindex [exec sha256sum $stage/plan/changes.tsv] 0]
      apply_list $stage apply [dict get $start db] $stage/plan/changes.tsv $stage/applied.odb $volts
      applied_drops $stage $stage/applied.odb $start
    }
  }

  baseline-search {
    # the next pitches to reroute, one a line in next.txt, which is empty once the search is over
    set state [search_state [setting ROUND_APPLIED] [setting ROUND_PARTS]]
    set walk [search_walk $state [setting ROUND_BATCH 2]]
    set extra [lmap pitch [dict keys [dict get $state outcomes]] {
      expr {$pitch in [concat [dict get $walk done] [dict get $walk next]] ? [continue] : $pitch}
    }]
    if {[llength $extra]} {
      error "pitches [join $extra {, }] have a reroute that the search did not ask for"
    }
    record search order - [join [dict get $state order] ,]
    record search batches_done - [llength [dict get $walk batches]]
    record search next - [join [dict get $walk next] ,]
    write_lines $out/next.txt [dict get $walk next]
    if {[llength [dict get $walk next]]} {
      note "next: [join [dict get $walk next] {, }] um"
    } else {
      note "the search is over ([dict get $walk stop rule])"
    }
  }

  baseline {
    set start [measure_start]
    set tech [dict get $start dir]/export/tech
    foreach pitch [setting ROUND_PITCHES] {
      set stage $out/pitch$pitch
      file mkdir $stage
      engine $stage plan plan --export [dict get $start dir]/export --out $stage/plan --policy baseline --pitch $pitch \
        --threads [setting ROUND_THREADS 4] {*}[setting ROUND_PLAN_ARGS {}]
      set groups [change_groups $stage/plan/changes.tsv $tech]
      record pitch$pitch groups - [dict size $groups]
      record pitch$pitch list_sha256 - [lindex [exec sha256sum $stage/plan/changes.tsv] 0]
      set verdict [script_result $stage $start $stage/plan/changes.tsv pitch$pitch]
      record pitch$pitch owner_pass_first - [expr {![llength [dict get $verdict failures]]}]
      set final $stage/result

      # an owner mends new violations once: the straps within reach of each are taken out, the script is
      # laid again without them, and the nets are rerouted
      if {[llength [dict get $verdict failures]] && [dict get $verdict repairable]} {
        set identities [lmap line [read_lines $stage/result/new_markers.txt] { split $line \t }]
        set near [groups_near_markers $groups $identities]
        record pitch$pitch repair_groups - [llength $near]
        set repair $stage/repair
        file mkdir $repair
        write_lines $repair/banned.tsv [lmap group $near { string cat banned \t $group }]
        engine $repair plan plan --export [dict get $start dir]/export --out $repair/plan --policy baseline \
          --pitch $pitch --threads [setting ROUND_THREADS 4] --banned $repair/banned.tsv \
          --previous $stage/plan/changes.tsv {*}[setting ROUND_PLAN_ARGS {}]
        record pitch$pitch repair_groups_left - [dict size [change_groups $repair/plan/changes.tsv $tech]]
        set verdict [script_result $repair $start $repair/plan/changes.tsv pitch$pitch/repair]
        set final $repair/result
      }
      record pitch$pitch owner_pass - [expr {![llength [dict get $verdict failures]]}]
      if {[dict exists $verdict electrical_pass]} {
        record pitch$pitch electrical_pass - [dict get $verdict electrical_pass]
      }
      record pitch$pitch final - [string range $final [string length $stage]+1 end]
      if {[dict exists $verdict result]} {
        dict for {net mv} [dict get $verdict result drop] {
          record pitch$pitch drop_analysis $net $mv
          record pitch$pitch drop_engine $net [dict get $verdict result engine_drop $net]
        }
      }
    }
  }

  collect {
    # the baseline over the pitches' runs: the passing pitch whose higher drop, as a share of the start's, is
    # lowest, each net capped by the coarsest pitch; with none passing, the coarsest pitch. After a search
    # (ROUND_APPLIED) a pitch that it did not reroute has no summary of its own
    set applied [setting ROUND_APPLIED {}]
    set parts [setting ROUND_PARTS]
    if {[llength $applied]} {
      set parts [lmap part $parts { expr {[file exists $part/summary.tsv] ? $part : [continue]} }]
    }
    set pitches [dict create]
    set start_drop [dict create]
    set first 1
    foreach part [concat $applied $parts] {
      foreach line [lrange [read_lines $part/summary.tsv] 1 end] {
        lassign [split $line \t] stage figure where value
        if {$stage eq "start" && !$first} {
          continue
        }
        record $stage $figure $where $value
        if {[regexp {^pitch([\d.]+)$} $stage -> pitch] && $figure in {owner_pass electrical_pass drop_analysis drop_engine}} {
          dict set pitches $pitch $figure$where $value
        }
        if {$stage eq "start" && $figure eq "drop_engine"} {
          dict set start_drop $where $value
        }
      }
      set first 0
    }
    if {![dict size $pitches]} {
      error "no pitch of the baseline went through"
    }
    set coarsest [tcl::mathfunc::max {*}[dict keys $pitches]]

    # the search must have rerouted exactly the pitches that its rule asks for
    if {[llength $applied]} {
      set size [setting ROUND_BATCH 2]
      set state [search_state $applied $parts]
      set walk [search_walk $state $size]
      if {[llength [dict get $walk next]]} {
        error "the search is not over: pitches [join [dict get $walk next] {, }] are still to be rerouted"
      }
      set extra [lmap pitch [dict keys $pitches] { expr {$pitch in [dict get $walk done] ? [continue] : $pitch} }]
      if {[llength $extra]} {
        error "pitches [join $extra {, }] have a reroute that the search did not ask for"
      }
      set coarsest [dict get $state coarsest]
      set rank 0
      foreach pitch [dict get $state order] {
        record pitch$pitch order - [incr rank]
        record pitch$pitch share_applied - [format %.4f [dict get $state shares $pitch]]
        record pitch$pitch rerouted - [expr {$pitch in [dict get $walk done]}]
      }
      set number 0
      foreach batch [dict get $walk batches] {
        incr number
        foreach pitch $batch {
          record pitch$pitch batch - $number
          record pitch$pitch share_final - [format %.4f [dict get $state outcomes $pitch share]]
        }
      }
      set stop [dict get $walk stop]
      record baseline order - [join [dict get $state order] ,]
      record baseline batch_size - $size
      record baseline batches - [llength [dict get $walk batches]]
      record baseline rerouted - [llength [dict get $walk done]]
      record baseline stop - [dict get $stop rule]
      if {[dict get $stop rule] eq "passing_no_higher"} {
        record baseline stop_pitch - [dict get $stop pitch]
        record baseline stop_share - [format %.4f [dict get $stop share]]
        record baseline left_pitch - [dict get $stop left]
        record baseline left_share - [format %.4f [dict get $stop left_share]]
      }
    }
    set chosen ""
    set chosen_share 0.0
    set nets [lsort [dict keys $start_drop]]
    if {[llength $nets] < 2} {
      error "the parts give the start's drop for [llength $nets] supply nets ([join $nets {, }]), not for both"
    }
    dict for {pitch figures} $pitches {
      if {![dict exists $figures owner_pass-]} {
        error "pitch $pitch has no verdict (owner_pass)"
      }
      foreach net $nets {
        if {![dict exists $figures drop_engine$net]} {
          error "pitch $pitch has no engine drop for $net"
        }
      }
      if {![dict get $figures owner_pass-]} {
        continue
      }
      set share [tcl::mathfunc::max {*}[lmap net $nets {
        expr {double([dict get $figures drop_engine$net]) / [dict get $start_drop $net]}
      }]]
      record baseline share_of_start pitch$pitch [format %.4f $share]
      if {$chosen eq "" || $share < $chosen_share} {
        set chosen $pitch
        set chosen_share $share
      }
    }
    if {$chosen eq ""} {
      note "no pitch passes as an owner signs off, so the coarsest pitch ($coarsest um) is the baseline"
      set chosen $coarsest
    }
    record baseline pitch - $chosen
    record baseline coarsest - $coarsest

    # an owner's pitch may break the round's electrical rule; it stays the baseline, as the stricter target.
    # A pitch rerouted before the rule was recorded, or whose reroute did not finish, is left unjudged
    if {[dict exists $pitches $chosen electrical_pass-]} {
      record baseline electrical_pass - [dict get $pitches $chosen electrical_pass-]
    } else {
      note "pitch $chosen has no electrical verdict"
      record baseline electrical_pass - unjudged
    }
    record baseline electrical_in_choice - 0
    foreach net $nets {
      foreach figure {drop_analysis drop_engine} {
        if {![dict exists $pitches $chosen $figure$net] || ![dict exists $pitches $coarsest $figure$net]} {
          error "pitch $chosen or $coarsest has no $figure for $net"
        }
        set chosen_mv [dict get $pitches $chosen $figure$net]
        set coarsest_mv [dict get $pitches $coarsest $figure$net]
        record baseline $figure $net [expr {min($chosen_mv, $coarsest_mv)}]
        if {[llength $applied]} {
          record baseline ${figure}_from $net [expr {$coarsest_mv < $chosen_mv ? $coarsest : $chosen}]
        }
      }
    }
  }

  bump {
    set db [file normalize [setting ROUND_DB]]
    set stage $out/moved
    file mkdir $stage
    session $stage move_bump move_bump.tcl [dict create ROUND_DB $db ROUND_OUTPUT $stage/moved.odb]

    # the round must stop at the export, and the analysis on its own must refuse the pin too
    set stopped [catch {measure $stage/round $stage/moved.odb} message]
    note "round on the moved bump: [expr {$stopped ? "stopped: $message" : "ran through"}]"
    record bump round_stopped - $stopped
    set export [setting ROUND_BUMP_EXPORT]
    set settings [dict create ROUND_DB $stage/moved.odb ROUND_EXPORT $export ROUND_OUT $stage \
      ROUND_RC [setting ROUND_RC {}] ROUND_UNITS [file dirname $export]/units.lib]
    set refused 0
    if {[catch {session $stage grid_analysis grid_analysis.tcl $settings}]} {
      set channel [open $stage/grid_analysis.log r]
      set refused [regexp {supply pin of \S+ on \S+ at [^\n]*(covers no via|feeds no node)} [read $channel]]
      close $channel
    }
    note "analysis on the moved bump: [expr {$refused ? "refused the pin" : "did not refuse the pin"}]"
    record bump analysis_refused - $refused

    # the analysis with a source file at the pins: on the start its sources stay on the pins and only
    # PSM-0015 tells, on an edit with M7 straps they move to M7 and the netlist check must refuse them
    set stage $out/source_file
    file mkdir $stage
    set options {}
    foreach {option value} [setting ROUND_PLAN_ARGS {}] {
      if {$option ne "--layers"} {
        lappend options $option $value
      }
    }
    engine $stage plan plan --export $export --out $stage/plan --threads [setting ROUND_THREADS 4] {*}$options --layers M7
    set straps 0
    foreach line [read_lines $stage/plan/changes.tsv] {
      set fields [split $line \t]
      incr straps [expr {[lindex $fields 0] eq "strap" && [lindex $fields 4] eq "M7"}]
    }
    if {!$straps} {
      error "the plan on M7 alone holds no strap, so the source file cannot be tried on an M7 edit"
    }
    record bump m7_straps - $straps
    apply_list $stage apply $db $stage/plan/changes.tsv $stage/m7.odb [supply_volts $export]

    set flagged 0
    set refused_m7 0
    foreach {case case_db} [list start $db m7 $stage/m7.odb] {
      file mkdir $stage/$case
      set settings [dict create ROUND_DB $case_db ROUND_EXPORT $export ROUND_OUT $stage/$case \
        ROUND_RC [setting ROUND_RC {}] ROUND_UNITS [file dirname $export]/units.lib]
      set failed [catch {session $stage source_file_$case source_file.tcl $settings}]
      set channel [open $stage/source_file_$case.log r]
      set text [read $channel]
      close $channel
      if {$case eq "start"} {
        set flagged [expr {!$failed && [source_warning $text] ne ""}]
      } else {
        set refused_m7 [expr {$failed && [regexp {source of \S+ on M7 at [^\n]* lies in no supply pin box} $text]}]
      }
    }
    note "source file on the start: [expr {$flagged ? "flagged by PSM-0015" : "not flagged"}]"
    note "source file on the M7 edit: [expr {$refused_m7 ? "refused by the netlist check" : "not refused"}]"
    record bump source_file_flagged - $flagged
    record bump source_file_refused - $refused_m7
    if {!$stopped || !$refused || !$flagged || !$refused_m7} {
      exit 1
    }
  }
}
note "done"

# the summary stands only for a run that went through
file copy -force $out/progress.tsv $out/summary.tsv
