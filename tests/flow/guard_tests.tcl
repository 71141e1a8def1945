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

# critical wires on M5 and M7, each with its neighbours, far enough apart that no neighbour reaches the other
# group. Pitches are 144 dbu on M1 to M3, 192 on M4 and M5 and 256 on M6 and M7, at 4000 dbu a micron. The
# M5 wires lie with their centres 10 and 11 tracks from the critical wire's centre (1824 and 2016 dbu edge to
# edge, against a reach of 1920). Under the M7 wire lie wires crossing it from M4 down to M1, and two M3
# wires 200 dbu from its edge, within the M7 pitch but not the M3 one. The M3 critical wire has an M7 wire
# 200 dbu from its edge, within the M7 pitch but not the M3 one
set export $work/export
testexport::l_grid guard_block
foreach {net layer box} {
  side_critical M5 {60000 4000 60096 12000}
  ten_tracks M5 {61920 4000 62016 12000}
  eleven_tracks M5 {62112 4000 62208 12000}
  side_unmarked M5 {59424 4000 59520 12000}
  top_critical M7 {20000 4000 20128 12000}
  m4_under M4 {19800 5000 20300 5096}
  m3_under M3 {19800 6000 20300 6072}
  m2_under M2 {19800 7000 20300 7072}
  m1_under M1 {19800 8000 20300 8072}
  m3_fringe M3 {20328 9000 20800 9072}
  low_critical M3 {80000 4000 80072 12000}
  m7_fringe M7 {80272 6000 80400 10000}
  self_critical M6 {4000 20000 8000 20128}
  far_net M4 {4000 30000 8000 30096}
} {
  testexport::signal_net $net 0.5 0.5
  testexport::signal_wire $net $layer $box
}
testexport::write $export
set marked_nets {ten_tracks eleven_tracks top_critical m4_under m3_under m2_under m1_under m3_fringe m7_fringe
  self_critical ghost_critical far_net}

# round.tcl's procs up to its mode switch, in an interpreter of their own
proc round_procs {out} {
  file mkdir $out
  set channel [open $::flow/round.tcl r]
  set text [read $channel]
  close $channel
  set child [interp create]
  $child eval [list set argv [list start $out]]
  $child eval [list info script $::flow/round.tcl]
  $child eval [string range $text 0 [string first "\nswitch \$mode" $text]]
  $child eval [list index_shapes $::export]
  return $child
}

proc file_lines {path} {
  if {![file exists $path]} {
    return "missing"
  }
  set channel [open $path r]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return [lsearch -all -inline -not $lines {}]
}

# one call of reroute_nets on a marked list, with the files it wrote and the count it recorded
set calls 0
proc guard {settings marked names} {
  set out $::work/call[incr ::calls]
  foreach {name value} $settings {
    set ::env($name) $value
  }
  set child [round_procs $out]
  set stage $out/round1
  file mkdir $stage
  set channel [open $stage/marked.txt w]
  puts -nonewline $channel [join [concat $marked {{}}] \n]
  close $channel
  set status [catch {$child eval [list reroute_nets $stage $stage/marked.txt $names]} returned]
  interp delete $child
  foreach {name value} $settings {
    unset ::env($name)
  }
  if {$status} {
    return [dict create error $returned ripped {} guarded {} recorded none returned none expected none]
  }
  set recorded none
  foreach line [file_lines $out/progress.tsv] {
    lassign [split $line \t] row_stage figure - value
    if {$row_stage eq "round1" && $figure eq "nets_guarded"} {
      set recorded $value
    }
  }
  return [dict create error "" ripped [file_lines $stage/reroute_nets.txt] guarded [file_lines $stage/guarded_nets.txt] \
    recorded $recorded returned $returned expected $stage/reroute_nets.txt]
}

# a net counts as guarded or ripped only when the call ran, wrote both files and put the net in one of them
proc placed {result net} {
  set ripped [dict get $result ripped]
  set guarded [dict get $result guarded]
  if {[dict get $result error] ne "" || "missing" in [list $ripped $guarded]} {
    return none
  }
  if {$net in $ripped && $net ni $guarded} {
    return ripped
  }
  if {$net in $guarded && $net ni $ripped} {
    return guarded
  }
  return none
}
proc guarded {result net} {
  return [expr {[placed $result $net] eq "guarded"}]
}
proc ripped {result net} {
  return [expr {[placed $result $net] eq "ripped"}]
}
proc outcome {result} {
  if {[dict get $result error] ne ""} {
    return "reroute_nets failed: [dict get $result error]"
  }
  return "ripped [dict get $result ripped], guarded [dict get $result guarded]"
}

set critical {side_critical top_critical low_critical self_critical ghost_critical}
set default [guard {} $marked_nets $critical]

# same layer, ten tracks by default
check guard.ten_tracks_guarded {[guarded $default ten_tracks]} \
  {the M5 wire ten tracks from a critical wire is not guarded ([outcome $default])}
check guard.eleven_tracks_ripped {[ripped $default eleven_tracks]} \
  {the M5 wire eleven tracks from a critical wire is not ripped ([outcome $default])}

# layers above and below, five levels by default
check guard.four_levels_guarded {[guarded $default m3_under] && [guarded $default m4_under]} \
  {the M3 and M4 wires under a critical M7 wire are not both guarded ([outcome $default])}
check guard.five_levels_guarded {[guarded $default m2_under]} \
  {the M2 wire five levels under a critical M7 wire is not guarded ([outcome $default])}
check guard.six_levels_ripped {[ripped $default m1_under]} \
  {the M1 wire six levels under a critical M7 wire is not ripped ([outcome $default])}

# the critical wire is grown by its own layer's pitch, not by the marked wire's
check guard.grown_by_critical_pitch {[guarded $default m3_fringe]} \
  {the M3 wire 200 dbu from a critical M7 wire, within the M7 pitch of 256, is not guarded ([outcome $default])}
check guard.not_grown_by_marked_pitch {[ripped $default m7_fringe]} \
  {the M7 wire 200 dbu from a critical M3 wire, outside the M3 pitch of 144, is not ripped ([outcome $default])}

# critical nets themselves, with wires or without, and nets out of reach
check guard.critical_with_wires {[guarded $default top_critical] && [guarded $default self_critical]} \
  {marked critical nets with wires are not both guarded ([outcome $default])}
check guard.critical_without_wires {[guarded $default ghost_critical]} \
  {a marked critical net without wires in the export is not guarded ([outcome $default])}
check guard.out_of_reach_ripped {[ripped $default far_net]} \
  {a marked net out of every critical net's reach is not ripped ([outcome $default])}
set listed [concat [dict get $default ripped] [dict get $default guarded]]
check guard.unmarked_in_neither {[dict get $default error] eq "" && "missing" ni $listed \
  && "side_unmarked" ni $listed && "side_critical" ni $listed && "low_critical" ni $listed} \
  {unmarked nets beside or of the critical list appear in a file ([outcome $default])}

# every marked net in exactly one file, the count that of the guarded file, and the rip list returned
set ripped_nets [dict get $default ripped]
set guarded_nets [dict get $default guarded]
check guard.partition {[dict get $default error] eq "" && "missing" ni [concat $ripped_nets $guarded_nets] \
  && [lsort [concat $ripped_nets $guarded_nets]] eq [lsort $marked_nets]} \
  {the files do not split the marked list [lsort $marked_nets] ([outcome $default])}
check guard.recorded_count {[string is integer -strict [dict get $default recorded]] \
  && [dict get $default recorded] == [llength $guarded_nets] && $guarded_nets ne "missing"} \
  {nets_guarded is [dict get $default recorded], the guarded file holds [llength $guarded_nets] lines}
check guard.returns_rip_list {[dict get $default error] eq "" && [dict get $default returned] eq [dict get $default expected]} \
  {reroute_nets returned [dict get $default returned], not [dict get $default expected]}

# no critical list, as in the noise band and the baseline pitches
set result [guard {} $marked_nets {}]
check guard.no_critical_rips_all {[dict get $result error] eq "" && [dict get $result guarded] eq {} \
  && [lsort [dict get $result ripped]] eq [lsort $marked_nets]} {with no critical nets, [outcome $result]}
check guard.no_critical_count {[dict get $result recorded] eq "0"} \
  {with no critical nets, nets_guarded is [dict get $result recorded]}

# an empty marked list still writes both files
set result [guard {} {} $critical]
check guard.empty_marked {[dict get $result error] eq "" && [dict get $result ripped] eq {} \
  && [dict get $result guarded] eq {} && [dict get $result recorded] eq "0"} \
  {with no marked net, [outcome $result] and nets_guarded [dict get $result recorded]}

# settings
set result [guard {ROUND_EXTRACT_LEVELS 6} $marked_nets $critical]
check guard.levels_six {[guarded $result m1_under]} \
  {with ROUND_EXTRACT_LEVELS 6 the M1 wire six levels under is not guarded ([outcome $result])}
set result [guard {ROUND_EXTRACT_LEVELS 3} $marked_nets $critical]
check guard.levels_three {[guarded $result m4_under] && [ripped $result m3_under] && [ripped $result m2_under]} \
  {with ROUND_EXTRACT_LEVELS 3 the M4 wire is not guarded and the M3 and M2 wires ripped ([outcome $result])}
set result [guard {ROUND_EXTRACT_TRACKS 12} $marked_nets $critical]
check guard.tracks_twelve {[guarded $result eleven_tracks]} \
  {with ROUND_EXTRACT_TRACKS 12 the wire eleven tracks away is not guarded ([outcome $result])}
set result [guard {ROUND_EXTRACT_TRACKS 8} $marked_nets $critical]
check guard.tracks_eight {[ripped $result ten_tracks]} \
  {with ROUND_EXTRACT_TRACKS 8 the wire ten tracks away is not ripped ([outcome $result])}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
