set here [file dirname [file normalize [info script]]]
set flow [file normalize $here/../../flow]
if {[llength $argv] < 2 || [lindex $argv 1] ni {held_net hold_rollback}} {
  puts stderr "usage: tclsh rounds.tcl OUTPUT_DIR held_net|hold_rollback \[-reuse\]"
  exit 1
}
lassign $argv work test
set reuse [expr {"-reuse" in $argv}]
set work [file normalize $work]/$test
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
  flush stdout
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc stop {label} {
  check $label 0
  finish
}

proc read_lines {path} {
  set channel [open $path r]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

proc write_lines {path lines} {
  set channel [open $path w]
  fconfigure $channel -translation lf
  puts $channel [join $lines \n]
  close $channel
}

# summary rows of a run as a dictionary keyed by stage, figure and where
proc summary {folder} {
  set path $folder/summary.tsv
  if {![file exists $path]} {
    stop "the round wrote $path"
  }
  set result [dict create]
  foreach line [lrange [read_lines $path] 1 end] {
    lassign [split $line \t] stage figure where value
    dict set result $stage $figure $where $value
  }
  return $result
}

proc figure {figures stage figure {where -}} {
  if {![dict exists $figures $stage $figure $where]} {
    return ""
  }
  return [dict get $figures $stage $figure $where]
}

proc round {folder settings} {
  if {$::reuse && [file exists $folder/summary.tsv]} {
    return 1
  }
  file delete -force $folder
  set command [list env {*}[lmap {name value} $settings {string cat $name = $value}] \
    tclsh $::flow/round.tcl run $folder]
  set status [catch {exec {*}$command >& $folder.log}]
  return [expr {!$status}]
}

proc openroad {script log settings} {
  set command [list env {*}[lmap {name value} $settings {string cat $name = $value}] \
    openroad -no_init -no_splash -exit $script]
  return [expr {![catch {exec {*}$command >& $log}]}]
}

proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

foreach name {ROUND_DB ROUND_SDC ROUND_ENGINE ROUND_BAND} {
  if {![info exists env($name)] || ![file exists $env($name)]} {
    stop "$name names an existing file"
  }
}
set threads [expr {[info exists env(ROUND_THREADS)] ? $env(ROUND_THREADS) : 4}]
set plan_args [expr {[info exists env(ROUND_PLAN_ARGS)] ? $env(ROUND_PLAN_ARGS) : ""}]

# routing of one net in the NETS and SPECIALNETS sections of a DEF file, as a sorted list of segments
# so that a rewrite in another order still compares equal
proc net_entry {path net} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set segments {}
  foreach section {SPECIALNETS NETS} {
    set begin [string first "\n$section " $text]
    if {$begin < 0} continue
    set end [string first "\nEND $section" $text $begin]
    set statement ""
    set inside 0
    foreach line [split [string range $text $begin $end] \n] {
      set line [string trim $line]
      if {[string match "- *" $line]} {
        set inside [expr {[lindex [split $line] 1] eq $net}]
      }
      if {$inside} {
        append statement " " $line
      }
    }
    set statement [regsub {\s*;\s*$} [regsub -all {\s+} $statement { }] {}]
    foreach segment [split [string map {" NEW " \x01} $statement] \x01] {
      lappend segments "$section [string trim $segment]"
    }
  }
  return [lsort $segments]
}

proc dump_net {db net name} {
  set def $::work/$name.def
  if {![openroad $::here/net_def.tcl $::work/$name.log [list NET_DB $db NET_DEF $def]]} {
    stop "the wiring of $db is written to DEF"
  }
  return [net_entry $def $net]
}

if {$test eq "held_net"} {

  # the start export, from a run of no rounds
  set start $work/start_run
  check "a run of no rounds ends" {[round $start [list ROUND_ROUNDS 0]]}
  set export $start/start/export
  if {![file exists $export/shapes]} {
    stop "the run of no rounds wrote the start export"
  }
  set dbu [lindex [split [lindex [read_lines $export/tracks] 0] \t] 3]

  # the dont-touch net and its shapes
  set held_nets {}
  foreach line [read_lines $export/nets] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "net" && [lindex $fields 5] == 1} {
      lappend held_nets [lindex $fields 1]
    }
  }
  check "the export has one dont-touch net (got [llength $held_nets])" {[llength $held_nets] == 1}
  set held [lindex $held_nets 0]
  set held_boxes {}
  foreach line [read_lines $export/shapes] {
    set fields [split $line \t]
    if {[lindex $fields 0] in {wire pin} && [lindex $fields 1] eq $held} {
      lappend held_boxes [lrange $fields 3 6]
    }
  }
  if {![llength $held_boxes]} {
    stop "the dont-touch net $held has shapes in the export"
  }

  # the owner's script at a quarter of the stock stripe pitch puts a group on most free tracks, and the
  # one nearest the dont-touch net becomes the hand-given edit
  set script $work/script
  if {!($reuse && [file exists $script/changes.tsv])} {
    file delete -force $script
    set status [catch {exec $env(ROUND_ENGINE) plan --export $export --out $script --policy baseline \
      --pitch 0.675 --threads $threads {*}$plan_args >& $work/script.log}]
    check "the owner's script plans" {!$status}
  }
  set header {}
  set groups [dict create]
  foreach line [read_lines $script/changes.tsv] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      strap - via {dict lappend groups [lindex $fields 2] $fields}
      end {}
      default {lappend header $line}
    }
  }
  set nearest {}
  dict for {group rows} $groups {
    foreach row $rows {
      if {[lindex $row 0] eq "strap"} {
        set boxes [list [lrange $row 5 8]]
      } else {
        set boxes [list [lrange $row 13 16] [lrange $row 17 20]]
      }
      foreach box $boxes {
        lassign $box ax1 ay1 ax2 ay2
        foreach held_box $held_boxes {
          lassign $held_box bx1 by1 bx2 by2
          set dx [expr {max(0, $bx1 - $ax2, $ax1 - $bx2)}]
          set dy [expr {max(0, $by1 - $ay2, $ay1 - $by2)}]
          set distance [expr {hypot($dx, $dy)}]
          if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $group $distance [lindex $row 4]]
          }
        }
      }
    }
  }
  if {$nearest eq ""} {
    stop "the owner's script planned a group"
  }
  lassign $nearest group distance layer

  # two tracks of M2, the held net's own layer, in plan view
  set pitch 0
  foreach line [read_lines $export/tech] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "routing" && [lindex $fields 1] eq "M2"} {
      set pitch [lindex $fields 4]
    }
  }
  puts "group $group ($layer) lies [expr {$distance / double($dbu)}] um from $held, two M2 tracks are [expr {2.0 * $pitch / $dbu}] um"
  check "a group lies within two tracks of the dont-touch net" {$pitch > 0 && $distance <= 2 * $pitch}
  set rows [dict get $groups $group]
  set text ""
  foreach row $rows {
    append text [join $row \t] \n
  }
  set channel [open $work/digest.txt w]
  fconfigure $channel -translation lf
  puts -nonewline $channel $text
  close $channel
  set edit $work/edit.tsv
  write_lines $edit [concat $header [lmap row $rows {join $row \t}] \
    [list "end\t[llength $rows]\t[sha256 $work/digest.txt]"]]

  # one round with that edit given to the plan. Pricing is turned off by a load threshold that no net
  # reaches, because it bans a strap over the held net's neighbours and the reroute would never see it,
  # and the agreement bar is widened so that a disagreement cannot stop the run before acceptance
  set run $work/round
  set settings [list ROUND_ROUNDS 1 ROUND_PLAN_ARGS "$plan_args --initial $edit" ROUND_PRICE_MIN_FF 1e9 ROUND_AGREEMENT 5.0]
  check "the round with the edit ends" {[round $run $settings]}
  set figures [summary $run]
  set planned {}
  if {[file exists $run/round1/changes.tsv]} {
    foreach line [read_lines $run/round1/changes.tsv] {
      set fields [split $line \t]
      if {[lindex $fields 0] in {strap via}} {
        lappend planned [lrange $fields 3 end-2]
      }
    }
  }
  set missing [llength [lmap row $rows {if {[lrange $row 3 end-2] in $planned} continue; set row}]]
  check "the round's list carries every row of the edit ($missing missing)" {[llength $planned] && $missing == 0}
  set ripped [figure $figures round1 nets_ripped]
  check "the round's reroute rips a signal net, so its held-net check is not vacuous (got '$ripped')" {[string is integer -strict $ripped] && $ripped > 0}

  # the held net's wiring in the start and in the result
  set before [dump_net $env(ROUND_DB) $held start]
  set after [dump_net $run/round1/result.odb $held result]
  check "the start DEF has wiring of $held" {[llength $before] > 0}
  set accepted [figure $figures round1 accepted]
  set handback [figure $figures result handback]
  set flagged [figure $figures round1/result held_changed]
  if {$before eq $after} {
    check "every shape of $held is unchanged, and the flow's check agrees (held_changed '$flagged')" {$flagged eq "0"}
  } else {
    puts "the wiring of $held changed:\n  start  [join $before "\n  start  "]\n  result [join $after "\n  result "]"
    check "the round that changed $held is rejected (accepted '$accepted', handback '$handback')" \
      {$accepted eq "0" && $handback eq "start"}
    check "the flow's check flags the change (held_changed '$flagged')" {[string is integer -strict $flagged] && $flagged > 0}
  }

  # the reroute's own steps on the start, given the signal nets within two tracks of the held net in
  # plan view, because a legal edit keeps its spacing and marks no net for the router
  set steps $work/steps
  file delete -force $steps
  file mkdir $steps
  set neighbours {}
  foreach line [read_lines $export/shapes] {
    set fields [split $line \t]
    lassign $fields kind net layer ax1 ay1 ax2 ay2 flags
    if {$kind ne "wire" || $net eq $held || [string match *clock* $flags] || $net in $neighbours} continue
    foreach held_box $held_boxes {
      lassign $held_box bx1 by1 bx2 by2
      if {hypot(max(0, $bx1 - $ax2, $ax1 - $bx2), max(0, $by1 - $ay2, $ay1 - $by2)) <= 2 * $pitch} {
        lappend neighbours $net
        break
      }
    }
  }
  puts "signal nets within two tracks of $held: [join $neighbours {, }]"
  check "signal nets lie within two tracks of $held" {[llength $neighbours] > 0}
  write_lines $steps/nets.txt $neighbours
  set held_file $start/start/held.txt
  check "the start's held list names $held" {[file exists $held_file] && $held in [read_lines $held_file]}
  set base [list ROUND_WORK $steps ROUND_HELD $held_file ROUND_DB $env(ROUND_DB) ROUND_NETS $steps/nets.txt \
    ROUND_SIGNAL_LAYERS $env(ROUND_SIGNAL_LAYERS) ROUND_CLOCK_LAYERS $env(ROUND_CLOCK_LAYERS) \
    ROUND_LAYER_ADJUSTMENT 0.25 ROUND_ROUTE_ARGS $env(ROUND_ROUTE_ARGS) ROUND_OUTPUT $steps/rerouted.odb]
  foreach step {prepare route splice} {
    if {![openroad $flow/reroute.tcl $steps/$step.log [concat $base [list ROUND_STEP $step]]]} {
      stop "the reroute's $step step ends (see $steps/$step.log)"
    }
  }
  set ripped [expr {[file exists $steps/ripped.txt] ? [read_lines $steps/ripped.txt] : {}}]
  set missing [lmap net $neighbours {if {$net in $ripped} continue; set net}]
  check "the reroute rips every given net (missing: [join $missing {, }])" {[llength $ripped] && ![llength $missing]}
  set after [dump_net $steps/rerouted.odb $held steps]
  check "every shape of $held is unchanged after the reroute of its neighbours" {$before eq $after}
  set check_settings [list ROUND_DB $steps/rerouted.odb ROUND_HELD $held_file ROUND_OUT $steps \
    ROUND_START_DEF $start/start/design.def]
  if {![openroad $flow/check.tcl $steps/check.log $check_settings]} {
    stop "the flow's check of the rerouted start ends"
  }
  set figures [dict create]
  foreach line [read_lines $steps/check.tsv] {
    dict set figures {*}[split $line \t]
  }
  set changed [expr {[dict exists $figures changed_nets] ? [dict get $figures changed_nets] : ""}]
  set flagged [expr {[dict exists $figures held_changed] ? [dict get $figures held_changed] : ""}]
  check "the flow's check sees the rerouted nets ($changed changed) and no held net changed ($flagged)" \
    {[string is integer -strict $changed] && $changed > 0 && $flagged eq "0"}
  finish
}

# a hold requirement planted only in the timing of a round's result, as a hold uncertainty on the clock
# pin of the synchronizer flop that one net feeds. No strap can couple to that path, so every round fails
# however many groups it drops, and the run hands back the start
set planted_net u_register_crossing.u_acknowledge_sync.first_stage
set sdc $work/planted.sdc
set lines [read_lines $env(ROUND_SDC)]
lappend lines "" \
  "if {\[info exists ::env(ROUND_OUT)\] && \[string match */result/timing_* \$::env(ROUND_OUT)\]} \{" \
  "  set planted_loads \[get_pins -of_objects \[get_nets \{$planted_net\}\] -filter \"direction == input\"\]" \
  "  set planted_clocks \[get_pins -of_objects \[get_cells -of_objects \$planted_loads\] -filter \"is_clock == 1\"\]" \
  "  set_clock_uncertainty -hold \[sta::time_sta_ui 300e-12\] \$planted_clocks" \
  "\}"
write_lines $sdc $lines

# the agreement bar is widened here because a disagreement stops the run before any rollback, and the
# agreement itself is judged by the round-reduced run
set run $work/round
set rounds 3
check "the run with the planted hold requirement ends" \
  {[round $run [list ROUND_ROUNDS $rounds ROUND_SDC $sdc ROUND_AGREEMENT 5.0]]}
set figures [summary $run]
set start_hold [figure $figures start hold_violations fast]
check "the start has a hold count at the fast corner (got '$start_hold')" {[string is integer -strict $start_hold]}

# a run may end early once its list is empty, so the rounds are those that the summary names
set ran 0
for {set number 1} {$number <= $rounds} {incr number} {
  if {![dict exists $figures round$number accepted]} break
  incr ran
  set hold [figure $figures round$number/result hold_violations fast]
  check "round $number shows the planted hold failure ($hold against $start_hold at the start)" \
    {[string is integer -strict $hold] && $hold > $start_hold}
  foreach corner {slow fast} {
    set count [figure $figures round$number/result hold_violations $corner]
    set worst [figure $figures round$number/result hold_wns $corner]
    check "round $number counts a hold endpoint wherever its hold WNS is negative ($worst ns, $count at $corner)" \
      {[string is double -strict $worst] && [string is integer -strict $count] && ($worst >= 0 || $count > 0)}
  }
  check "round $number is rejected" {[figure $figures round$number accepted] eq "0"}
  if {[dict exists $figures round$number rollback]} {
    set rollback [dict keys [dict get $figures round$number rollback]]
    check "round $number finds no group in reach of the failing path (rollback '$rollback')" \
      {[llength $rollback] == 1 && $rollback ne "near"}
  }
}
check "the run makes at least one round (made $ran of $rounds)" {$ran >= 1}
set handback [figure $figures result handback]
check "the run hands back the start (got '$handback')" {$handback eq "start"}
set returned [expr {[file exists $run/handback.odb] ? [sha256 $run/handback.odb] : ""}]
check "handback.odb is the start database" {$returned eq [sha256 $env(ROUND_DB)]}
finish
