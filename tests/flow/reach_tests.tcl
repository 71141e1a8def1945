set here [file dirname [file normalize [info script]]]
set flow [file normalize $here/../../flow]
set work [file normalize [lindex $argv 0]]
file delete -force $work
file mkdir $work
set passed 0
set failed 0

# a check whose condition or message cannot be evaluated fails
proc check {name condition message} {
  set held [expr {![catch {uplevel 1 [list expr $condition]} result] && $result}]
  if {$held} {
    incr ::passed
    puts "pass $name"
    return
  }
  if {[catch {uplevel 1 [list subst $message]} text]} {
    set text "$message ($text)"
  }
  incr ::failed
  puts "FAIL $name: [string map {\n " | "} $text]"
}

source [file normalize $here/../../engine/tests/exports.tcl]

# the defaults are judged with no setting given
foreach name {ROUND_EXTRACT_LEVELS ROUND_EXTRACT_TRACKS ROUND_COUPLING_TRACKS} {
  unset -nocomplain env($name)
}

# one wire a net around two boxes. Under the M7 box lie nets on M4 to M1 and two M6 wires, one overlapping
# the box grown by the M6 pitch (0.064 um) and one touching it, and two M4 wires 0.0375 and 0.05 um from the
# box, inside and outside the M4 pitch of 0.048 um that the reach grows by, though both lie within the M7
# pitch. Beside the M5 box lie M5 wires with their centres 9 and 11 tracks away
set top_box {M7 25536 40000 25664 60000}
set side_box {M5 38352 40000 38448 60000}
set export $work/export
testexport::l_grid reach_block
foreach {net layer box} {
  m1_net M1 {25564 45000 25636 55000}
  m2_net M2 {25564 45000 25636 55000}
  m3_net M3 {25564 45000 25636 55000}
  m4_net M4 {25552 45000 25648 55000}
  m6_near M6 {25919 41000 27000 41128}
  m6_touch M6 {25920 43000 27000 43128}
  m4_inside M4 {25814 50000 26000 50096}
  m4_outside M4 {25864 52000 26000 52096}
  nine_tracks M5 {40080 40000 40176 60000}
  eleven_tracks M5 {36240 40000 36336 60000}
} {
  testexport::signal_net $net 0.5 0.5
  testexport::signal_wire $net $layer $box
}
testexport::write $export

# round.tcl's procs up to its mode switch, in an interpreter of their own, with the tool sessions and the
# engine recorded rather than run
proc round_procs {} {
  set out $::work/round
  file mkdir $out
  set channel [open $::flow/round.tcl r]
  set text [read $channel]
  close $channel
  set child [interp create]
  $child eval [list set argv [list start $out]]
  $child eval [list info script $::flow/round.tcl]
  $child eval [string range $text 0 [string first "\nswitch \$mode" $text]]
  $child eval {
    set calls {}
    proc session {stage step script settings {threads 1}} {
      lappend ::calls [list session $step $script $settings]
    }
    proc engine {stage step args} {
      lappend ::calls [list engine $step $args]
    }
  }
  $child eval [list index_shapes $::export]
  return $child
}

proc reached {settings box} {
  foreach {name value} $settings {
    set ::env($name) $value
  }
  set child [round_procs]
  set status [catch {$child eval [list nets_near [list $box]]} nets]
  interp delete $child
  foreach {name value} $settings {
    unset ::env($name)
  }
  if {$status} {
    return "error: $nets"
  }
  return [lsort $nets]
}

# "on a routing layer within ROUND_EXTRACT_LEVELS levels above or below that overlaps the wire grown by the
# wire's layer pitch", five levels by default
set nets [reached {} $top_box]
check reach.four_levels_below {"m3_net" in $nets && "m4_net" in $nets} \
  {the M7 box reaches $nets, not m3_net and m4_net three and four levels below}
check reach.five_levels_below {"m2_net" in $nets} {the M7 box reaches $nets, not m2_net five levels below}
check reach.six_levels_below {"m1_net" ni $nets} {the M7 box reaches m1_net six levels below ($nets)}
check reach.grown_by_pitch {"m6_near" in $nets && "m6_touch" ni $nets} \
  {of the M6 wires 0.06375 and 0.064 um from the M7 box, the box reaches [lsearch -all -inline $nets m6_*], not m6_near alone}
check reach.wire_layer_pitch {"m4_inside" in $nets && "m4_outside" ni $nets} \
  {of the M4 wires 0.0375 and 0.05 um from the M7 box, the box reaches [lsearch -all -inline $nets m4_?*side], not m4_inside alone}

set nets [reached {ROUND_EXTRACT_LEVELS 6} $top_box]
check reach.levels_six {"m1_net" in $nets} \
  {with ROUND_EXTRACT_LEVELS 6 the M7 box reaches $nets, not m1_net six levels below}
set nets [reached {ROUND_EXTRACT_LEVELS 4} $top_box]
check reach.levels_four {"m3_net" in $nets && "m2_net" ni $nets} \
  {with ROUND_EXTRACT_LEVELS 4 the M7 box reaches $nets, not m3_net alone of m3_net and m2_net}

# "on the same layer within ROUND_EXTRACT_TRACKS pitches of the wire, edge to edge", ten by default. The
# wire nine tracks away lies 1632 units (0.408 um) from the box edge to edge, the one eleven tracks away 2016 units (0.504 um)
set nets [reached {} $side_box]
check reach.nine_tracks {"nine_tracks" in $nets} {the M5 box reaches $nets, not the M5 wire nine tracks away}
check reach.eleven_tracks {"eleven_tracks" ni $nets} {the M5 box reaches the M5 wire eleven tracks away ($nets)}
set nets [reached {ROUND_EXTRACT_TRACKS 12} $side_box]
check reach.tracks_twelve {"eleven_tracks" in $nets} \
  {with ROUND_EXTRACT_TRACKS 12 the M5 box reaches $nets, not the wire eleven tracks away}
set nets [reached {ROUND_EXTRACT_TRACKS 8} $side_box]
check reach.tracks_eight {"nine_tracks" ni $nets} \
  {with ROUND_EXTRACT_TRACKS 8 the M5 box reaches the wire nine tracks away ($nets)}

# "The planner is called with --critical-levels and --critical-tracks equal to those settings"
proc plan_options {settings} {
  foreach {name value} $settings {
    set ::env($name) $value
  }
  set child [round_procs]
  $child eval {dict set ::critical_nets m3_net 1}
  set stage $::work/round/plan_[llength $settings]
  file mkdir $stage
  set status [catch {$child eval [list plan $stage $::export]} message]
  set calls [$child eval {set ::calls}]
  interp delete $child
  foreach {name value} $settings {
    unset ::env($name)
  }
  if {$status} {
    return "error: $message"
  }
  set options [lindex [lsearch -inline -index 0 $calls engine] 2]
  set found {}
  foreach name {--critical-levels --critical-tracks} {
    set index [lsearch -exact $options $name]
    lappend found [expr {$index < 0 ? "none" : [lindex $options $index+1]}]
  }
  return $found
}

set found [plan_options {}]
check reach.plan_defaults {$found eq {5 10}} \
  {the plan with a critical list got --critical-levels and --critical-tracks $found, not 5 and 10}
set found [plan_options {ROUND_EXTRACT_LEVELS 3 ROUND_EXTRACT_TRACKS 7}]
check reach.plan_settings {$found eq {3 7}} \
  {with ROUND_EXTRACT_LEVELS 3 and ROUND_EXTRACT_TRACKS 7 the plan got --critical-levels and --critical-tracks $found}

# "flow/extract.tcl passes them to extract_parasitics as -cc_model and -context_depth": each extraction
# session gets the settings, and the script hands them on
proc extract_settings {settings} {
  set rules {ROUND_RCX_SLOW rules_slow ROUND_RCX_TYPICAL rules_typical ROUND_RCX_FAST rules_fast}
  foreach {name value} [concat $settings $rules] {
    set ::env($name) $value
  }
  set child [round_procs]
  set stage $::work/round/extract_[llength $settings]
  file mkdir $stage
  set status [catch {$child eval [list extract $stage $stage/start.odb]} message]
  set calls [$child eval {set ::calls}]
  interp delete $child
  foreach {name value} [concat $settings $rules] {
    unset ::env($name)
  }
  if {$status} {
    return "error: $message"
  }
  set found {}
  foreach call [lsearch -all -inline -index 0 $calls session] {
    set given [lindex $call 3]
    foreach name {ROUND_EXTRACT_LEVELS ROUND_EXTRACT_TRACKS} {
      lappend found [expr {[dict exists $given $name] ? [dict get $given $name] : "none"}]
    }
  }
  return $found
}

set found [extract_settings {}]
check reach.extract_defaults {$found eq {5 10 5 10 5 10}} \
  {the three extraction sessions got levels and tracks $found, not 5 and 10 each}
set found [extract_settings {ROUND_EXTRACT_LEVELS 3 ROUND_EXTRACT_TRACKS 7}]
check reach.extract_settings {$found eq {3 7 3 7 3 7}} \
  {with ROUND_EXTRACT_LEVELS 3 and ROUND_EXTRACT_TRACKS 7 the extraction sessions got $found}

set child [interp create]
$child eval {
  set extracted {}
  proc read_db {path} {}
  proc define_process_corner {args} {}
  proc extract_parasitics {args} {
    set ::extracted $args
  }
  proc write_spef {path} {
    close [open $path w]
  }
}
set env(ROUND_DB) $work/extract.odb
set env(ROUND_RCX_RULES) $work/rules
set env(ROUND_SPEF) $work/extract.spef
set env(ROUND_EXTRACT_LEVELS) 3
set env(ROUND_EXTRACT_TRACKS) 7
set status [catch {$child eval [list source $flow/extract.tcl]} message]
set arguments [$child eval {set ::extracted}]
interp delete $child
foreach name {ROUND_DB ROUND_RCX_RULES ROUND_SPEF ROUND_EXTRACT_LEVELS ROUND_EXTRACT_TRACKS} {
  unset env($name)
}
set options {}
foreach name {-cc_model -context_depth} {
  set index [lsearch -exact $arguments $name]
  lappend options [expr {$index < 0 ? "none" : [lindex $arguments $index+1]}]
}
check reach.extract_script {!$status && $options eq {7 3}} \
  {extract.tcl with tracks 7 and levels 3 gave -cc_model and -context_depth $options ([expr {$status ? $message : "ran"}])}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
