source [file join [file dirname [info script]] timer.tcl]

set out $::env(ROUND_OUT)
set ns 1e-9
set figures [open $out.tsv.tmp w]
puts $figures "unannotated\t$unannotated"
puts $figures "setup_wns\t[expr {[sta::worst_slack_cmd max] / $ns}]"
puts $figures "setup_tns\t[expr {[sta::total_negative_slack_cmd max] / $ns}]"
puts $figures "hold_wns\t[expr {[sta::worst_slack_cmd min] / $ns}]"
puts $figures "hold_tns\t[expr {[sta::total_negative_slack_cmd min] / $ns}]"

# endpoints that miss hold, and the paths below the floor with their nets; beside them the clock nets that
# can take slack from such a path without being among its nets: a hold path's capturing tree, and a setup
# path's tree up to the register pin that its input delay is timed against
set paths [open $out.paths.tmp w]
set clocks [open $out.clocks.tmp w]
set hold_ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
foreach path_end $hold_ends {
  puts $paths "hold\t[get_full_name [$path_end pin]]\t[expr {[$path_end slack] / $ns}]\t[join [path_nets $path_end] \t]"
  puts $clocks "hold\t[get_full_name [$path_end pin]]\t[expr {[$path_end slack] / $ns}]\t[join [capture_clock_nets $path_end] \t]"
}
puts $figures "hold_violations\t[llength $hold_ends]"
if {[info exists ::env(ROUND_SETUP_FLOOR)] && $::env(ROUND_SETUP_FLOOR) ne ""} {
  set floor [sta::time_sta_ui [expr {$::env(ROUND_SETUP_FLOOR) * $ns}]]
  set setup_ends [find_timing_paths -path_delay max -slack_max $floor -group_path_count 1000000 -endpoint_path_count 1]
  foreach path_end $setup_ends {
    puts $paths "setup\t[get_full_name [$path_end pin]]\t[expr {[$path_end slack] / $ns}]\t[join [path_nets $path_end] \t]"
    puts $clocks "setup\t[get_full_name [$path_end pin]]\t[expr {[$path_end slack] / $ns}]\t[join [reference_clock_nets $path_end] \t]"
  }
  puts $figures "setup_below_floor\t[llength $setup_ends]"
}
close $paths
close $clocks

# pins over their electrical limits, and those near them, which the noise band follows from run to run
lassign [electrical_pins [expr {[info exists ::env(ROUND_ELECTRICAL_MARGIN)] ? $::env(ROUND_ELECTRICAL_MARGIN) : 0.1}]] \
  electrical counts
write_electrical $out.electrical $electrical
dict for {figure value} $counts {
  puts $figures "$figure\t$value"
}
close $figures
file rename -force $out.paths.tmp $out.paths
file rename -force $out.clocks.tmp $out.clocks
file rename -force $out.tsv.tmp $out.tsv
