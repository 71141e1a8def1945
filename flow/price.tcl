source [file join [file dirname [info script]] timer.tcl]

set ns 1e-9
set start_wns $::env(ROUND_START_WNS)

# capacitance each net gains from the list, and the edit groups within coupling reach of it
set added [dict create]
set channel [open $::env(ROUND_ADDED) r]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] kind net femtofarads
  if {$kind eq "added"} {
    dict set added $net $femtofarads
  }
}
close $channel
set reach [dict create]
set channel [open $::env(ROUND_REACH) r]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] kind group net
  if {$kind eq "reach"} {
    dict lappend reach $net $group
  }
}
close $channel

# every path the added load takes below the start's worst slack
set floor [sta::time_sta_ui [expr {$start_wns * $ns}]]
set path_ends [find_timing_paths -path_delay max -slack_max $floor -group_path_count 1000000 -endpoint_path_count 1]
set report [open $::env(ROUND_OUT).paths w]
set dropped {}
set failing 0
set failing_ends {}
set unreached {}
set path_nets_all {}
foreach path_end $path_ends {
  set slack [expr {[$path_end slack] / $ns}]
  if {$slack >= $start_wns - 1e-6} {
    continue
  }
  incr failing
  lappend failing_ends $path_end
  set loaded {}
  set groups {}
  foreach net [path_nets $path_end] {
    lappend path_nets_all $net
    if {[dict exists $added $net] && [dict get $added $net] > $::env(ROUND_PRICE_MIN_FF)} {
      lappend loaded $net
      if {[dict exists $reach $net]} {
        lappend groups {*}[dict get $reach $net]
      } else {
        lappend unreached $net
      }
    }
  }
  set groups [lsort -unique -integer $groups]
  lappend dropped {*}$groups
  puts $report "[get_full_name [$path_end pin]]\t[format %.4f $slack]\tnets [join $loaded ,]\tgroups [join $groups ,]"
}
close $report

# pins of the loaded nets over their electrical limits. A pin that met its limit at the start must meet it,
# and one that failed may not rise; the band is left to the reroute, as it is for slack
set start_pins [dict create]
set channel [open $::env(ROUND_START_ELECTRICAL) r]
if {[gets $channel] ne "kind\tpin\tnet\tvalue\tlimit\tstatus"} {
  error "$::env(ROUND_START_ELECTRICAL) is no electrical file of the timer"
}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] kind pin net value limit status
  dict set start_pins $kind,$pin [list $value $status]
}
close $channel
lassign [electrical_pins 0.0] rows -
set report [open $::env(ROUND_OUT).electrical.tmp w]
puts $report "kind\tpin\tnet\tstart\tvalue\tlimit\tgroups"
set electrical_failing 0
foreach row $rows {
  lassign $row kind pin net value limit status
  if {$status ne "over" || $net eq "-" || ![dict exists $added $net] || [dict get $added $net] <= $::env(ROUND_PRICE_MIN_FF)} {
    continue
  }
  set value [format %.6g $value]
  set old -
  if {[dict exists $start_pins $kind,$pin]} {
    lassign [dict get $start_pins $kind,$pin] old old_status
    if {$old_status eq "over" && $value <= $old} {
      continue
    }
  }
  incr electrical_failing
  lappend path_nets_all $net
  set groups {}
  if {[dict exists $reach $net]} {
    set groups [lsort -unique -integer [dict get $reach $net]]
    lappend dropped {*}$groups
  } else {
    lappend unreached $net
  }
  puts $report [join [list $kind $pin $net $old $value [format %.6g $limit] [join $groups ,]] \t]
}
close $report
file rename -force $::env(ROUND_OUT).electrical.tmp $::env(ROUND_OUT).electrical

set dropped [lsort -unique -integer $dropped]
set channel [open $::env(ROUND_OUT).banned.tmp w]
foreach group $dropped {
  puts $channel "banned\t$group"
}
close $channel
file rename -force $::env(ROUND_OUT).banned.tmp $::env(ROUND_OUT).banned

# every net of a failing path, which the next plan keeps clear of
set channel [open $::env(ROUND_OUT).critical w]
puts -nonewline $channel [join [lsort -unique $path_nets_all] \n]
close $channel

# loaded nets with no group in reach, for a wider search by the caller
set unreached [lsort -unique $unreached]
set channel [open $::env(ROUND_OUT).unreached w]
puts -nonewline $channel [join $unreached \n]
close $channel

# clock nets of the failing paths, read only when their own nets explain none of the loss
set channel [open $::env(ROUND_OUT).clocks.tmp w]
if {![llength $dropped] && ![llength $unreached]} {
  foreach path_end $failing_ends {
    puts $channel "setup\t[get_full_name [$path_end pin]]\t[expr {[$path_end slack] / $ns}]\t[join [reference_clock_nets $path_end] \t]"
  }
}
close $channel
file rename -force $::env(ROUND_OUT).clocks.tmp $::env(ROUND_OUT).clocks

set channel [open $::env(ROUND_OUT).tsv w]
puts $channel "priced_wns\t[expr {[sta::worst_slack_cmd max] / $ns}]"
puts $channel "failing_paths\t$failing"
puts $channel "unreached_nets\t[llength $unreached]"
puts $channel "dropped_groups\t[llength $dropped]"
puts $channel "electrical_failing\t$electrical_failing"
close $channel
puts "pricing: $failing paths below [format %.4f $start_wns] ns, [llength $dropped] groups dropped, [llength $unreached] loaded nets with no group in reach, $electrical_failing pins over their limits"
