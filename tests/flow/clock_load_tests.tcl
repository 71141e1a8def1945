# load on the clock trees of a rejected round's failing paths: the timer lists the clock nets that take slack from
# a path without being among its nets, the acceptance check keeps those that gained load, the rollback removes
# the groups nearest to them, and pricing watches them in the plans that follow. Run by make test-flow and CI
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

proc read_list {path} {
  if {![file exists $path]} {
    return missing
  }
  set channel [open $path r]
  set items [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  return $items
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

if {![info exists env(PLATFORM_DIR)] || ![file isdirectory $env(PLATFORM_DIR)]} {
  puts "FAIL clockload.platform: PLATFORM_DIR does not name the platform folder"
  puts "0 passed, 1 failed"
  exit 1
}
set platform $env(PLATFORM_DIR)

# --- the timer's clock nets, on the small case of the pricing tests: the input d2 is timed against the
# launching register's clock pin two buffers down (clk, clk_launch_root, clk_launch), and captured by capture2
# on the branch clk_capture
set nets {
  clk         {P clk I}            {clkbuf_launch_root:A clkbuf_capture:A}
  clk_launch_root {clkbuf_launch_root:Y} {clkbuf_launch:A}
  clk_launch  {clkbuf_launch:Y}    {launch:CLK}
  clk_capture {clkbuf_capture:Y}   {capture:CLK capture2:CLK}
  d2          {P d2 I}             {inv_d2:A}
  m0          {inv_d2:Y}           {capture2:D}
  qn2         {capture2:QN}        {}
  d           {P d I}              {launch:D}
  n0          {launch:QN}          {inv_1:A}
  n1          {inv_1:Y}            {inv_2:A}
  n2          {inv_2:Y}            {inv_3:A}
  n3          {inv_3:Y}            {inv_4:A}
  n4          {inv_4:Y}            {inv_5:A}
  n5          {inv_5:Y}            {inv_6:A}
  n6          {inv_6:Y}            {inv_7:A}
  n7          {inv_7:Y}            {inv_8:A}
  n8          {inv_8:Y}            {capture:D}
  qn          {capture:QN}         {out:A}
  q           {out:Y}              {{P q O}}
}

proc node {pin} {
  if {[lindex $pin 0] eq "P"} {
    return [lindex $pin 1]
  }
  return $pin
}

# a SPEF of the case with 0.5 fF on every net and the given additions
proc write_spef {path added} {
  set text "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"clocked\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n"
  foreach {net driver loads} $::nets {
    set total [expr {0.5 + ([dict exists $added $net] ? [dict get $added $net] : 0.0)}]
    append text "*D_NET $net $total\n*CONN\n"
    foreach pin [list $driver {*}$loads] {
      if {[lindex $pin 0] eq "P"} {
        append text "*P [lindex $pin 1] [lindex $pin 2]\n"
      } else {
        append text "*I $pin [expr {$pin eq $driver ? "O" : "I"}]\n"
      }
    }
    append text "*CAP\n1 [node $driver] $total\n*RES\n"
    set index 0
    foreach load $loads {
      append text "[incr index] [node $driver] [node $load] 1.0\n"
    }
    append text "*END\n\n"
  }
  write_text $path $text
}

proc run_timing {name settings} {
  set env_names {}
  foreach {setting value} $settings {
    set ::env($setting) $value
    lappend env_names $setting
  }
  set status [catch {exec openroad -no_init -no_splash -exit $::flow/timing.tcl >& $::work/$name.log}]
  foreach setting $env_names {
    unset ::env($setting)
  }
  return [expr {!$status}]
}

set design [list ROUND_LEFS [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef] \
  ROUND_VERILOG $here/../cases/pricing_clock/clocked.v ROUND_TOP clocked \
  ROUND_SDC $here/../cases/pricing_clock/clocked.sdc \
  ROUND_LIBS [list $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]]

# a floor of 1 ns puts every setup path below it, so each gets its line
write_spef $work/timed.spef {clk_launch 2.0}
set ran [run_timing timed [concat $design ROUND_SPEF $work/timed.spef ROUND_OUT $work/timed ROUND_SETUP_FLOOR 1.0]]
check clockload.timing_runs {$ran} {timing.tcl stopped on the small case (see $work/timed.log)}
set lines [dict create]
foreach line [read_list $work/timed.clocks] {
  set fields [split $line \t]
  dict set lines [lindex $fields 0],[lindex $fields 1] [lsort [lsearch -all -inline -not [lrange $fields 3 end] {}]]
}
set seen [expr {[dict exists $lines setup,capture2/D] ? [dict get $lines setup,capture2/D] : "no line"}]
check clockload.reference_tree {$seen eq {clk clk_launch clk_launch_root}} \
  {the path from d2, timed against launch/CLK, lists the clock nets $seen, not clk, clk_launch_root and clk_launch}
set seen [expr {[dict exists $lines setup,capture/D] ? [dict get $lines setup,capture/D] : "no line"}]
check clockload.register_path {$seen eq {}} \
  {the register-launched path to capture/D lists $seen beside its own nets, which hold its launching tree already}
set seen [expr {[dict exists $lines hold,launch/D] ? [dict get $lines hold,launch/D] : "no line"}]
check clockload.hold_capture_tree {$seen eq {clk clk_launch clk_launch_root}} \
  {the hold path to launch/D lists the clock nets $seen, not its capturing tree clk, clk_launch_root and clk_launch}

# --- the acceptance check, in round.tcl's procs run in an interpreter of their own with the router's check
# left out: a start and a result at the slow corner, the result 5 ps below the start on the path from d2
source [file normalize $here/../../engine/tests/exports.tcl]
testexport::start clock_block {0 0 80000 80000}
testexport::signal_net clk_launch 0.5 0.5 1
testexport::signal_net clk_capture 0.5 0.5 1
testexport::signal_net m0 0.5 0.5
testexport::signal_wire clk_launch M2 {20000 20000 20072 60000}
testexport::signal_wire clk_capture M2 {60000 20000 60072 60000}
testexport::signal_wire m0 M3 {40000 40000 40072 41000}
set export $work/export
testexport::write $export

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
  $child eval {
    proc new_violations {start result} {
      return {}
    }
    set ::corners slow
    set ::bands [dict create setup_wns [dict create slow 0.0005] setup_tns [dict create slow 0.0005]]
  }
  return $child
}

proc measured {dir setup} {
  return [dict create dir $dir setup_wns [dict create slow $setup] setup_tns [dict create slow 0.0] \
    unannotated [dict create slow 0] opens 0 held_changed 0]
}

set start_dir $work/judge/start
set result_dir $work/judge/result
file mkdir $start_dir $result_dir
write_spef $start_dir/slow.spef {}
write_text $start_dir/timing_slow.paths ""
# clk_launch gains 2 fF and clk 0.0005 fF, below the 0.001 fF at which pricing counts a net as loaded; the
# capturing branch of a path that stays above the floor gains 3 fF
write_spef $result_dir/slow.spef {clk_launch 2.0 clk 0.0005 clk_capture 3.0}
write_text $result_dir/timing_slow.paths "setup\tcapture2/D\t0.0305\td2\tm0\nsetup\tcapture/D\t0.2\tn8\nsetup\tcapture3/D\t0.03\tn9\n"
# the timer ends a line without clock nets with a tab, as for capture3/D, a failing path launched by a register
write_text $result_dir/timing_slow.clocks \
  "setup\tcapture2/D\t0.0305\tclk\tclk_launch\tclk_launch_root\nsetup\tcapture/D\t0.2\tclk_capture\nsetup\tcapture3/D\t0.03\t\n"

proc judged {} {
  set child [round_procs $::work/judge/round]
  set stage $::work/judge/round/round1
  file mkdir $stage
  set status [catch {$child eval [list judge $stage [measured $::start_dir 0.0355] [measured $::result_dir 0.0305]]} returned]
  interp delete $child
  return [list $status $returned]
}

lassign [judged] status returned
lassign $returned failures nets clocks
check clockload.judge_runs {$status == 0} {judge stopped: $returned}
check clockload.judge_fails {[llength $failures] == 1} {the result 5 ps below the start was judged with failures '$failures'}
check clockload.judge_loaded {[llength $clocks] == 2 && [dict exists $clocks clk_launch] && abs([dict get $clocks clk_launch] - 2.0) < 1e-6} \
  {the loaded clock nets are '$clocks', not clk_launch with 2 fF alone}
check clockload.judge_data_nets {$nets eq {d2 m0 n9}} {the failing nets are '$nets', not the paths' own d2, m0 and n9}
set rows [lrange [read_list $result_dir/clock_load.tsv] 1 end]
check clockload.judge_rows {[llength $rows] == 3} {clock_load.tsv gives [llength $rows] rows, not the three clock nets of the failing path}

# a clock net of a failing path that the extraction does not hold stops the check
write_text $result_dir/timing_slow.clocks "setup\tcapture2/D\t0.0305\tclk_missing\n"
lassign [judged] status returned
check clockload.judge_unknown_net {$status != 0 && [string match "*clk_missing*" $returned]} \
  {a clock net without capacitance gave status $status and '$returned', not an error that names it}

# a result without the clock file stops the check
file delete $result_dir/timing_slow.clocks
lassign [judged] status returned
check clockload.judge_no_file {$status != 0} {a result without its clock file was judged: '$returned'}

# --- rollback and pricing: group 1 lies across clk_launch on M5 (0.5 um over its wire), group 2 beside m0
# and far from both clock branches
set groups [dict create \
  1 [dict create gain 1.0 boxes {{M5 19000 30000 21000 30096}}] \
  2 [dict create gain 2.0 boxes {{M5 39000 40500 41000 40596}}]]
set child [round_procs $work/rollback]
set status [catch {$child eval [list clock_rollback $groups {clk_launch 2.0}]} removed]
if {[catch {$child eval {dict keys $::watched_clock_nets}} watched]} {
  set watched "none ($watched)"
}
check clockload.rollback_nearest {$status == 0 && $removed eq {1}} \
  {the rollback for clk_launch removed '$removed', not the group across it alone}
check clockload.rollback_watched {$watched eq {clk_launch}} {the watched clock nets are '$watched', not clk_launch}

set start_caps {clk_launch 0.5 clk_capture 0.5 m0 0.5}
set status [catch {$child eval [list watched_drops $work/rollback/round2 $groups {clk_launch 0.9 clk_capture 0.5 m0 0.9} $start_caps]} dropped]
check clockload.watched_loaded {$status == 0 && $dropped eq {1 1}} \
  {pricing with 0.4 fF on the watched clk_launch gave '$dropped', not one net loaded and group 1}
set status [catch {$child eval [list watched_drops $work/rollback/round2 $groups {clk_launch 0.5005 clk_capture 0.5 m0 0.9} $start_caps]} dropped]
check clockload.watched_below {$status == 0 && $dropped eq {0 {}}} \
  {pricing with 0.0005 fF on the watched clk_launch gave '$dropped', not nothing}
set status [catch {$child eval [list watched_drops $work/rollback/round2 $groups {clk_capture 0.5 m0 0.9} $start_caps]} dropped]
check clockload.watched_missing {$status != 0} {pricing without the watched net's capacitance gave '$dropped', not an error}
interp delete $child

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
