set here [file dirname [file normalize [info script]]]
set flow [file normalize $here/../../flow]
set work [file normalize [lindex $argv 0]]
file delete -force $work
file mkdir $work
set passed 0
set failed 0

proc check {label condition} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passed
    puts "ok: $label"
  } else {
    incr ::failed
    puts "not ok: $label"
  }
}

source $flow/markers.tcl

# the pass at which the rule first stops a route with these counts, 0 if it never does
proc first_stop {counts stall} {
  for {set pass 1} {$pass <= [llength $counts]} {incr pass} {
    if {[catch {route_settled [lrange $counts 0 $pass-1] $stall} settled]} {
      return error
    }
    if {$settled} {
      return $pass
    }
  }
  return 0
}

# pass rule
set stop [first_stop {0} 2]
check "pass.zero_first: a first pass with no violation stops the route (stopped at $stop)" {$stop == 1}

set stop [first_stop {40 12 0} 2]
check "pass.zero_later: the pass that reaches zero violations stops the route (stopped at $stop)" {$stop == 3}

set stop [first_stop {7 0} 2]
check "pass.one_pass: one pass with violations does not stop the route (stopped at $stop)" {$stop == 2}

set stop [first_stop {9 12} 2]
check "pass.two_passes: a rise over the first two passes does not stop, having no count two passes back\
  (stopped at $stop)" {$stop == 0}

set stop [first_stop {120 100 85 70 60 50 41 33 26 20 15 11 8 6 4 3} 2]
check "pass.falling: a count that falls at every pass never stops the route (stopped at $stop)" {$stop == 0}

set stop [first_stop {64 29 29 29} 2]
check "pass.level: 64, 29, 29, 29 stops at the fourth pass, not the third (stopped at $stop)" {$stop == 4}

set stop [first_stop {30 35 40} 2]
check "pass.rising: a count above the one two passes back stops the route (stopped at $stop)" {$stop == 3}

set stop [first_stop {30 31 30} 2]
check "pass.equal: a lowest count equal to the one two passes back stops the route (stopped at $stop)" \
  {$stop == 3}

set stop [first_stop {50 60 40 45} 2]
check "pass.lowest_of_two: a dip below the count two passes back keeps the route going (stopped at $stop)" \
  {$stop == 0}

set stop [first_stop {50 40 60 55} 2]
check "pass.lowest_not_last: the lowest of the last two counts is judged, not the last\
  (stopped at $stop)" {$stop == 4}

set stop [first_stop {30 25 20 25} 1]
check "pass.stall_one: with a stall of one pass the first count not below the one before stops\
  (stopped at $stop)" {$stop == 4}

set stop [first_stop {50 40 45 48 52} 3]
check "pass.stall_three: with a stall of three passes the lowest of the last three is judged\
  (stopped at $stop)" {$stop == 5}

set stop [first_stop {64 29 29 29 29 29 40 50} 0]
check "pass.stall_zero: a stall setting of 0 never stops the route early (stopped at $stop)" {$stop == 0}

set stop [first_stop {64 29 29 0} 0]
check "pass.stall_zero_at_zero: a stall setting of 0 still stops at zero violations (stopped at $stop)" \
  {$stop == 4}

# the cap is counted by the caller, so a setting of it must not reach the rule
set falling {}
for {set count 48} {$count > 24} {incr count -1} {
  lappend falling $count
}
set saved_cap [expr {[info exists env(ROUND_ROUTE_PASSES)] ? $env(ROUND_ROUTE_PASSES) : ""}]
set env(ROUND_ROUTE_PASSES) 3
set stop [first_stop $falling 2]
if {$saved_cap eq ""} {
  unset env(ROUND_ROUTE_PASSES)
} else {
  set env(ROUND_ROUTE_PASSES) $saved_cap
}
check "pass.no_cap: 24 falling passes never stop in the rule, whatever ROUND_ROUTE_PASSES says\
  (stopped at $stop)" {$stop == 0}

# marker reports as the router's checker writes them
proc write_report {name markers} {
  set channel [open $::work/$name.rpt w]
  foreach marker $markers {
    lassign $marker rule sources box layer
    puts $channel "violation type: $rule"
    puts $channel "\tsrcs: $sources"
    puts $channel [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s" {*}$box $layer]
  }
  close $channel
  return $::work/$name.rpt
}

proc write_text {name text} {
  set channel [open $::work/$name.rpt w]
  puts -nonewline $channel $text
  close $channel
  return $::work/$name.rpt
}

proc identities {path} {
  if {[catch {marker_identities $path} result]} {
    return error
  }
  return $result
}

proc new_between {start result} {
  if {[catch {new_markers $start $result} new]} {
    return error
  }
  return $new
}

set short {Short {net:_12_ net:_40_} {10.0 20.0 10.1 20.05} M3}
set spacing {{Metal Spacing} {net:_7_ net:VSS} {4.5 6.25 4.536 6.27} M2}
set keep_out {Lef58EolKeepOut {net:_2115_} {7.992 11.399 8.01 11.419} M3}
set corner {{Corner Spacing} {net:_30_ net:_31_} {3.0 3.0 3.02 3.02} M4}
set cut {{Cut Spacing} {net:_5_ net:_6_} {1.2 1.5 1.25 1.55} V2}
set start [write_report start [list $short $spacing $keep_out $corner $cut]]

# markers by identity
set empty [write_text empty ""]
set found [identities $empty]
check "markers.empty: an empty report has no markers (got $found)" {$found eq {}}

set found [identities $start]
check "markers.count: a report of five markers gives five identities" {$found ne "error" && [llength $found] == 5}

set new [new_between $start $start]
check "markers.same: a report holds no marker new against itself (got $new)" {$new eq {}}

set shuffled [write_report shuffled [list $cut $keep_out $short $corner $spacing]]
set new [new_between $start $shuffled]
check "markers.order: the same markers in another order are not new (got $new)" {$new eq {}}

set swapped [write_report swapped [list {Short {net:_40_ net:_12_} {10.0 20.0 10.1 20.05} M3} $spacing \
  $keep_out {{Corner Spacing} {net:_31_ net:_30_} {3.0 3.0 3.02 3.02} M4} $cut]]
set new [new_between $start $swapped]
check "markers.sources_order: sources in another order are not new (got $new)" {$new eq {}}

set twice [write_report twice [list $short $spacing $spacing $keep_out $corner $cut]]
set new [new_between $start $twice]
check "markers.twice: a start marker reported by two tiles is not new (got $new)" {$new eq {}}

set moved [write_report moved [list {Short {net:_12_ net:_40_} {10.0 20.0 10.1 20.051} M3}]]
set new [new_between $start $moved]
check "markers.box: a marker whose box differs is new (got $new)" {$new ne "error" && [llength $new] == 1}

set renamed [write_report renamed [list {{Metal Spacing} {net:_12_ net:_40_} {10.0 20.0 10.1 20.05} M3}]]
set new [new_between $start $renamed]
check "markers.rule: a marker whose rule differs is new (got $new)" {$new ne "error" && [llength $new] == 1}

set relayered [write_report relayered [list {Short {net:_12_ net:_40_} {10.0 20.0 10.1 20.05} M5}]]
set new [new_between $start $relayered]
check "markers.layer: a marker whose layer differs is new (got $new)" {$new ne "error" && [llength $new] == 1}

set other [write_report other [list {Short {net:_12_ net:_41_} {10.0 20.0 10.1 20.05} M3}]]
set new [new_between $start $other]
check "markers.sources: a marker with another source net is new (got $new)" {$new ne "error" && [llength $new] == 1}

set extra [write_report extra [list {Short {net:_12_ net:_40_ net:_41_} {10.0 20.0 10.1 20.05} M3}]]
set new [new_between $start $extra]
check "markers.extra_source: a marker with one source more is new (got $new)" \
  {$new ne "error" && [llength $new] == 1}

# fewer markers than the start, one of them a new short
set fewer [write_report fewer [list $spacing $keep_out {Short {net:_3_ net:VDD} {22.0 8.0 22.2 8.05} M5}]]
set new [new_between $start $fewer]
check "markers.fewer_but_new: a result with fewer markers than the start but one new short fails (got $new)" \
  {$new ne "error" && [llength $new] == 1 && [string first Short $new] >= 0 && [string first net:_3_ $new] >= 0}

set new_twice [write_report new_twice [list $short {Short {net:_3_ net:VDD} {22.0 8.0 22.2 8.05} M5} \
  {Short {net:_3_ net:VDD} {22.0 8.0 22.2 8.05} M5}]]
set new [new_between $start $new_twice]
check "markers.new_twice: a new marker reported by two tiles is one new marker (got $new)" \
  {$new ne "error" && [llength $new] == 1}

set new [new_between $empty $fewer]
check "markers.empty_start: against an empty start every marker is new (got $new)" \
  {$new ne "error" && [llength $new] == 3}

set new [new_between $start $empty]
check "markers.empty_result: an empty result has nothing new (got $new)" {$new eq {}}

# reports that cannot be read
set no_box [write_text no_box "violation type: Short\n\tsrcs: net:_12_ net:_40_\nviolation type: Metal Spacing\n\tsrcs:\
  net:_7_ net:VSS\n\tbbox = (4.5000, 6.2500) - (4.5360, 6.2700) on Layer M2\n"]
check "markers.no_box: a marker block without its bbox line is an error" {[identities $no_box] eq "error"}
check "markers.no_box_start: a start report with a block missing its bbox line is an error" \
  {[new_between $no_box $start] eq "error"}
check "markers.no_box_result: a result report with a block missing its bbox line is an error" \
  {[new_between $start $no_box] eq "error"}

set cut_short [write_text cut_short "violation type: Short\n\tsrcs: net:_12_ net:_40_\n\tbbox = (10.0000, 20.0000) -\
  (10.1000, 20.0500) on Layer M3\nviolation type: Short\n\tsrcs: net:_3_ net:VDD\n"]
check "markers.truncated: a report that ends before its last bbox line is an error" \
  {[new_between $start $cut_short] eq "error"}

set no_layer [write_text no_layer "violation type: Short\n\tsrcs: net:_12_ net:_40_\n\tbbox = (10.0000, 20.0000) -\
  (10.1000, 20.0500)\n"]
check "markers.no_layer: a bbox line without its layer is an error" {[new_between $start $no_layer] eq "error"}

set stray [write_text stray "violation type: Short\n\tsrcs: net:_12_ net:_40_\n\tbbox = (10.0000, 20.0000) -\
  (10.1000, 20.0500) on Layer M3\nrouter aborted\n"]
check "markers.stray_line: a line outside any marker block is an error" {[new_between $start $stray] eq "error"}

check "markers.missing: a report that does not exist is an error" \
  {[new_between $start $work/absent.rpt] eq "error" && [new_between $work/absent.rpt $start] eq "error"}

# baseline choice over pitch parts, each with the start's drops and its own verdict and drops. Figures
# are written with four decimals, as the flow writes them, or as whole millivolts
proc write_part {name pitch first pass vdd vss {start {40 80}}} {
  set dir $::work/$name/pitch$pitch
  file mkdir $dir
  set rows [list {stage figure where value}]
  foreach net {VDD VSS} mv $start {
    if {$mv ne ""} {
      lappend rows [list start drop_engine $net [millivolts $mv]] [list start drop_analysis $net [millivolts $mv]]
    }
  }
  lappend rows [list pitch$pitch owner_pass_first - $first]
  if {$pass ne ""} {
    lappend rows [list pitch$pitch owner_pass - $pass]
  }
  foreach net {VDD VSS} mv [list $vdd $vss] {
    lappend rows [list pitch$pitch drop_analysis $net [millivolts $mv]] [list pitch$pitch drop_engine $net [millivolts $mv]]
  }
  set channel [open $dir/summary.tsv w]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  return $dir
}

proc millivolts {value} {
  if {$::style eq "whole"} {
    return $value
  }
  return [format %.4f $value]
}

# runs the collect step and reads back its summary as stage,figure,where keys
proc collect {name parts} {
  set ::env(ROUND_PARTS) [join $parts " "]
  set status [catch {exec tclsh $::flow/round.tcl collect $::work/$name/out >& $::work/$name.log}]
  unset ::env(ROUND_PARTS)
  set rows [dict create]
  if {[file exists $::work/$name/out/summary.tsv]} {
    set channel [open $::work/$name/out/summary.tsv r]
    foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
      lassign [split $line \t] stage figure where value
      dict set rows $stage,$figure,$where $value
    }
    close $channel
  }
  return [dict create ran [expr {!$status}] rows $rows]
}

proc figure {outcome key} {
  if {![dict get $outcome ran] || ![dict exists $outcome rows $key]} {
    return missing
  }
  return [dict get $outcome rows $key]
}

proc near {value expected} {
  return [expr {[string is double -strict $value] && abs($value - $expected) < 1e-6}]
}

foreach style {decimal whole} prefix {choice choice_whole} {

  # start VDD 40 and VSS 80 mV. Higher shares are 0.9, 0.75, 0.8 and 0.825, so 1.35 um wins, while the
  # lowest worst millivolts would take 0.675 and the lowest single share 0.3375
  set parts [list [write_part $prefix-lowest 2.7 1 1 36 72] [write_part $prefix-lowest 1.35 1 1 20 60] \
    [write_part $prefix-lowest 0.675 1 1 32 50] [write_part $prefix-lowest 0.3375 1 1 12 66]]
  set outcome [collect $prefix-lowest $parts]
  check "$prefix.runs: the collect step runs on four passing parts" {[dict get $outcome ran]}
  set pitch [figure $outcome baseline,pitch,-]
  check "$prefix.lowest_share: the passing pitch with the lowest higher share of the start is chosen\
    (got $pitch)" {[near $pitch 1.35]}
  set vdd [figure $outcome baseline,drop_engine,VDD]
  set vss [figure $outcome baseline,drop_engine,VSS]
  check "$prefix.lowest_share_drops: the baseline takes that pitch's drops (got VDD $vdd, VSS $vss)" \
    {[near $vdd 20] && [near $vss 60]}
  set shares [lmap pitch {2.7 1.35 0.675 0.3375} { figure $outcome baseline,share_of_start,pitch$pitch }]
  check "$prefix.shares: each passing pitch's share of the start is recorded (got $shares)" \
    {[near [lindex $shares 0] 0.9] && [near [lindex $shares 1] 0.75] && [near [lindex $shares 2] 0.8] &&
     [near [lindex $shares 3] 0.825]}

  # the chosen 1.35 um pitch has more VDD drop than the coarsest
  set parts [list [write_part $prefix-cap 2.7 1 1 30 72] [write_part $prefix-cap 1.35 1 1 34 56]]
  set outcome [collect $prefix-cap $parts]
  set pitch [figure $outcome baseline,pitch,-]
  set vdd [figure $outcome baseline,drop_engine,VDD]
  set vss [figure $outcome baseline,drop_engine,VSS]
  check "$prefix.cap: a finer pitch never gives a net more drop than the coarsest pitch\
    (got $pitch um, VDD $vdd, VSS $vss)" {[near $pitch 1.35] && [near $vdd 30] && [near $vss 56]}

  set outcome [collect $prefix-cap_reversed [lreverse $parts]]
  set pitch [figure $outcome baseline,pitch,-]
  set vdd [figure $outcome baseline,drop_engine,VDD]
  set vss [figure $outcome baseline,drop_engine,VSS]
  check "$prefix.part_order: the coarsest pitch is found by its size, not by the parts' order\
    (got $pitch um, VDD $vdd, VSS $vss)" {[near $pitch 1.35] && [near $vdd 30] && [near $vss 56]}

  set parts [list [write_part $prefix-cap_failing 2.7 0 0 30 72] [write_part $prefix-cap_failing 1.35 1 1 34 56] \
    [write_part $prefix-cap_failing 0.675 0 0 10 10]]
  set outcome [collect $prefix-cap_failing $parts]
  set pitch [figure $outcome baseline,pitch,-]
  set vdd [figure $outcome baseline,drop_engine,VDD]
  set vss [figure $outcome baseline,drop_engine,VSS]
  check "$prefix.cap_failing_coarsest: the coarsest pitch caps the drops even when it fails\
    (got $pitch um, VDD $vdd, VSS $vss)" {[near $pitch 1.35] && [near $vdd 30] && [near $vss 56]}

  set parts [list [write_part $prefix-none 2.7 0 0 41 46] [write_part $prefix-none 1.35 0 0 26 31] \
    [write_part $prefix-none 0.675 0 0 20 25]]
  set outcome [collect $prefix-none $parts]
  set vdd [figure $outcome baseline,drop_engine,VDD]
  set vss [figure $outcome baseline,drop_engine,VSS]
  check "$prefix.none_pass: with no passing pitch the coarsest pitch's drops are the baseline\
    (got VDD $vdd, VSS $vss)" {[near $vdd 41] && [near $vss 46]}

  set parts [list [write_part $prefix-failing 2.7 1 1 36 72] [write_part $prefix-failing 1.35 0 0 10 20] \
    [write_part $prefix-failing 0.675 1 1 30 64]]
  set outcome [collect $prefix-failing $parts]
  set pitch [figure $outcome baseline,pitch,-]
  set vdd [figure $outcome baseline,drop_engine,VDD]
  set vss [figure $outcome baseline,drop_engine,VSS]
  check "$prefix.failing_lower: a failing pitch with lower drops is never chosen\
    (got $pitch um, VDD $vdd, VSS $vss)" {[near $pitch 0.675] && [near $vdd 30] && [near $vss 64]}

  set parts [list [write_part $prefix-repaired 2.7 1 1 36 72] [write_part $prefix-repaired 1.35 0 1 30 60]]
  set outcome [collect $prefix-repaired $parts]
  set pitch [figure $outcome baseline,pitch,-]
  check "$prefix.repaired: a pitch that passes after its repair counts as passing (got $pitch)" {[near $pitch 1.35]}
}

# parts that cannot be judged
set style decimal
set parts [list [write_part missing 2.7 1 1 36 72] $work/missing/pitch1.35]
set outcome [collect missing $parts]
check "choice.missing_part: a missing part summary is an error" \
  {![dict get $outcome ran] && ![dict exists $outcome rows baseline,pitch,-]}

set parts [list [write_part no_verdict 2.7 1 1 36 72] [write_part no_verdict 1.35 1 "" 20 60]]
set outcome [collect no_verdict $parts]
check "choice.no_verdict: a part summary without its owner_pass verdict is an error" \
  {![dict get $outcome ran] && ![dict exists $outcome rows baseline,pitch,-]}

set parts [list [write_part no_start 2.7 1 1 36 72 {"" 80}] [write_part no_start 1.35 1 1 20 60 {"" 80}]]
set outcome [collect no_start $parts]
check "choice.no_start: parts without the start's VDD drop are an error, since no share can be taken" \
  {![dict get $outcome ran] && ![dict exists $outcome rows baseline,pitch,-]}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
