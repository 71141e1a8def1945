# load on the clock trees of a rejected round's failing paths: the timer lists the clock nets that take slack from
# a path without being among its nets, the acceptance check keeps those that gained load, the rollback removes
# the groups nearest to them, and pricing watches them in the plans that follow; pricing reads such load itself when a corner stays below the start with nothing dropped. Run by make test-flow and CI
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

proc run_script {script name settings} {
  set env_names {}
  foreach {setting value} $settings {
    set ::env($setting) $value
    lappend env_names $setting
  }
  set status [catch {exec openroad -no_init -no_splash -exit $::flow/$script >& $::work/$name.log}]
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
set ran [run_script timing.tcl timed [concat $design ROUND_SPEF $work/timed.spef ROUND_OUT $work/timed ROUND_SETUP_FLOOR 1.0]]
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
    set ::bands [dict create setup_wns [dict create slow 0.0005] setup_tns [dict create slow 0.0005] \
      slew_pin [dict create slow 0.0] capacitance_pin [dict create slow 0.0] fanout_pin [dict create slow 0.0]]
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
foreach dir [list $start_dir $result_dir] {
  write_text $dir/timing_slow.electrical "kind\tpin\tnet\tvalue\tlimit\tstatus\n"
}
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
lassign $returned failures failing_nets clocks
check clockload.judge_runs {$status == 0} {judge stopped: $returned}
check clockload.judge_fails {[llength $failures] == 1} {the result 5 ps below the start was judged with failures '$failures'}
check clockload.judge_loaded {[llength $clocks] == 2 && [dict exists $clocks clk_launch] && abs([dict get $clocks clk_launch] - 2.0) < 1e-6} \
  {the loaded clock nets are '$clocks', not clk_launch with 2 fF alone}
check clockload.judge_data_nets {$failing_nets eq {d2 m0 n9}} {the failing nets are '$failing_nets', not the paths' own d2, m0 and n9}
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

# --- pricing's clock file on the small case: 2 fF on clk_launch takes the path from d2 below the start with
# none of its own nets loaded, so nothing is dropped and the path's line gives the tree up to launch/CLK
write_spef $work/priced_start.spef {}
set ran [run_script timing.tcl priced_start [concat $design ROUND_SPEF $work/priced_start.spef ROUND_OUT $work/priced_start]]
set start_wns ""
foreach line [read_list $work/priced_start.tsv] {
  lassign [split $line \t] figure value
  if {$figure eq "setup_wns"} {
    set start_wns $value
  }
}
check clockload.price_start {$ran && [string is double -strict $start_wns]} \
  {the start's timing gave the setup WNS '$start_wns' (see $work/priced_start.log)}

# pricing with the given load on each net and the given groups in reach of each net
proc price {name added reach} {
  write_spef $::work/$name.spef $added
  write_text $::work/$name.added [join [lmap {net femtofarads} $added {string cat added\t$net\t$femtofarads}] \n]\n
  write_text $::work/$name.reach [join [lmap {group net} $reach {string cat reach\t$group\t$net}] \n]\n
  return [run_script price.tcl $name [concat $::design ROUND_SPEF $::work/$name.spef ROUND_START_WNS $::start_wns \
    ROUND_ADDED $::work/$name.added ROUND_REACH $::work/$name.reach ROUND_PRICE_MIN_FF 0.001 ROUND_OUT $::work/$name \
    ROUND_START_ELECTRICAL $::work/priced_start.electrical]]
}

set ran [price priced_clock {clk_launch 2.0} {5 clk_launch}]
check clockload.price_runs {$ran} {price.tcl stopped on the small case (see $work/priced_clock.log)}
set banned [read_list $work/priced_clock.banned]
set unreached [read_list $work/priced_clock.unreached]
check clockload.price_nothing_dropped {$banned eq {} && $unreached eq {}} \
  {load on clk_launch alone dropped '$banned' and left '$unreached' unreached, not nothing}
set lines [dict create]
set strays {}
foreach line [read_list $work/priced_clock.clocks] {
  set fields [split $line \t]
  lassign $fields kind endpoint slack
  dict set lines $kind,$endpoint [lsort [lsearch -all -inline -not [lrange $fields 3 end] {}]]
  if {$kind ne "setup" || ![string is double -strict $slack] || $slack >= $start_wns} {
    lappend strays $line
  }
}
set seen [expr {[dict exists $lines setup,capture2/D] ? [dict get $lines setup,capture2/D] : "no line"}]
check clockload.price_reference_tree {$seen eq {clk clk_launch clk_launch_root}} \
  {the priced path from d2 lists the clock nets '$seen', not clk, clk_launch_root and clk_launch}
check clockload.price_failing_only {[dict size $lines] > 0 && $strays eq {}} \
  {the clock file holds [dict size $lines] lines, of which '$strays' are no failing setup path below $start_wns ns}

# a group dropped on m0, a net of the failing path, or m0 loaded with no group in reach, leaves the file empty
set ran [price priced_data {clk_launch 2.0 m0 1.0} {5 clk_launch 6 m0}]
set banned [lmap line [read_list $work/priced_data.banned] {lindex [split $line \t] 1}]
check clockload.price_data_dropped {$ran && $banned eq {6}} \
  {load on m0 beside group 6 dropped '$banned', not group 6 alone (see $work/priced_data.log)}
set seen [read_list $work/priced_data.clocks]
check clockload.price_dropped_empty {$seen eq {}} {with group 6 dropped the clock file holds '$seen', not nothing}
set ran [price priced_unreached {clk_launch 2.0 m0 1.0} {5 clk_launch}]
set unreached [read_list $work/priced_unreached.unreached]
check clockload.price_unreached {$ran && $unreached eq {m0}} \
  {m0 loaded with no group in reach was left as '$unreached', not m0 (see $work/priced_unreached.log)}
set seen [read_list $work/priced_unreached.clocks]
check clockload.price_unreached_empty {$seen eq {}} {with m0 unreached the clock file holds '$seen', not nothing}

# --- the clock files of a pass, read by round.tcl's procs: clk_launch gains 0.4 fF, clk 0.0005 fF and the
# root nothing, and clk_capture, which no group lies near, only in its own file
set clock_dir $work/clock_drops
file mkdir $clock_dir $clock_dir/no_files $clock_dir/slow_file $clock_dir/fast_file
set start_caps {clk 0.5 clk_launch_root 0.5 clk_launch 0.5 clk_capture 0.5 m0 0.5}
set caps {clk 0.5005 clk_launch_root 0.5 clk_launch 0.9 clk_capture 0.5 m0 0.9}
set tree "setup\tcapture2/D\t0.0305\tclk\tclk_launch\tclk_launch_root\nsetup\tcapture3/D\t0.03\t\n"
write_text $clock_dir/tree.clocks $tree
write_text $clock_dir/again.clocks "setup\tcapture2/D\t0.031\tclk_launch_root\tclk_launch\n"
write_text $clock_dir/root.clocks "setup\tcapture2/D\t0.0305\tclk\tclk_launch_root\n"
write_text $clock_dir/capture.clocks "setup\tcapture/D\t0.02\tclk_capture\n"
write_text $clock_dir/empty.clocks ""
write_text $clock_dir/slow_file/price_slow.clocks $tree
write_text $clock_dir/fast_file/price_fast.clocks $tree

# priced_clock_drops in an interpreter of its own: its status, its result and the watched nets after it. A
# missing procedure gives status -1, so that a check for an error cannot pass on it
proc clock_priced {caps start_caps names} {
  set child [round_procs $::work/clock_drops/round]
  if {[$child eval {info procs priced_clock_drops}] eq ""} {
    interp delete $child
    return {-1 {round.tcl has no priced_clock_drops} {}}
  }
  set files [lmap name $names {string cat $::work/clock_drops/$name.clocks}]
  set status [catch {$child eval [list priced_clock_drops $::work/clock_drops/round/round2 $::groups $caps $start_caps $files]} returned]
  if {[catch {$child eval {lsort [dict keys $::watched_clock_nets]}} watched]} {
    set watched "none ($watched)"
  }
  interp delete $child
  return [list $status $returned $watched]
}

lassign [clock_priced $caps $start_caps {tree again}] status returned watched
check clockload.drops_priced_loaded {$status == 0 && $returned eq {1 1}} \
  {clk_launch, loaded and named in two files, gave '$returned', not one net loaded and group 1}
check clockload.drops_priced_watched {$watched eq {clk_launch}} {the watched clock nets are '$watched', not clk_launch}
lassign [clock_priced $caps $start_caps root] status returned watched
check clockload.drops_priced_below {$status == 0 && $returned eq {0 {}} && $watched eq {}} \
  {clk with 0.0005 fF and the root with none gave '$returned' and watched '$watched', not nothing}
lassign [clock_priced $caps $start_caps empty] status returned watched
check clockload.drops_priced_empty {$status == 0 && $returned eq {0 {}}} {an empty clock file gave '$returned', not nothing}
lassign [clock_priced [dict remove $caps clk_launch_root] $start_caps root] status returned watched
check clockload.drops_priced_unknown_net {$status == 1 && [string match "*clk_launch_root*" $returned]} \
  {a clock net missing from the priced capacitances gave status $status and '$returned', not an error that names it}
lassign [clock_priced $caps [dict remove $start_caps clk] root] status returned watched
check clockload.drops_priced_unknown_start {$status == 1 && [regexp {\mclk\M} $returned]} \
  {a clock net missing from the start's capacitances gave status $status and '$returned', not an error that names it}
lassign [clock_priced $caps $start_caps {tree missing}] status returned watched
check clockload.drops_priced_no_file {$status == 1} {a missing clock file gave '$returned', not an error}
lassign [clock_priced [dict replace $caps clk_capture 3.5] $start_caps capture] status returned watched
check clockload.drops_priced_no_group {$status == 1 && [string match "*clk_capture*" $returned]} \
  {clk_capture loaded with no group near it gave status $status and '$returned', not an error that names it}

# clock_drops at the slow and fast corners, with the start at 35.5 ps slow and 20 ps fast; a step without the
# file of a corner shows that the file was not read
proc clock_dropped {step watched priced_wns data_dropped} {
  set child [round_procs $::work/clock_drops/round]
  if {[$child eval {info procs clock_drops}] eq ""} {
    interp delete $child
    return {-1 {round.tcl has no clock_drops}}
  }
  $child eval {set ::corners {slow fast}}
  foreach net $watched {
    $child eval [list dict set ::watched_clock_nets $net 1]
  }
  set status [catch {$child eval [list clock_drops $::work/clock_drops/round/round2 $::work/clock_drops/$step $::groups \
    $::caps $::start_caps {slow 0.0355 fast 0.02} $priced_wns $data_dropped]} returned]
  interp delete $child
  return [list $status $returned]
}

proc dropped_as {returned watched_loaded clock_loaded groups} {
  return [expr {[dict get $returned watched_loaded] == $watched_loaded && [dict get $returned clock_loaded] == $clock_loaded
    && [dict get $returned groups] eq $groups}]
}

lassign [clock_dropped no_files clk_launch {slow 0.0355 fast 0.025} {}] status returned
check clockload.drops_no_corner_below {$status == 0 && [dropped_as $returned 0 0 {}]} \
  {no corner below the start, with the watched clk_launch loaded, gave '$returned', not nothing}
lassign [clock_dropped no_files {} {slow 0.0305 fast 0.02} {2}] status returned
check clockload.drops_data_dropped {$status == 0 && [dict get $returned clock_loaded] == 0 && [dict get $returned watched_loaded] == 0} \
  {the slow corner below with group 2 dropped on its data nets gave '$returned', not the clock files left unread}
lassign [clock_dropped slow_file {} {slow 0.0305 fast 0.02} {}] status returned
check clockload.drops_clock_loaded {$status == 0 && [dropped_as $returned 0 1 {1}]} \
  {the slow corner below with no data drops and clk_launch loaded in its file gave '$returned', not group 1}
lassign [clock_dropped fast_file {} {slow 0.0355 fast 0.015} {}] status returned
check clockload.drops_fast_corner {$status == 0 && [dropped_as $returned 0 1 {1}]} \
  {the fast corner below alone, with clk_launch loaded in its file, gave '$returned', not group 1}
lassign [clock_dropped no_files clk_launch {slow 0.0305 fast 0.02} {}] status returned
check clockload.drops_watched {$status == 0 && [dropped_as $returned 1 0 {1}]} \
  {the slow corner below with the watched clk_launch loaded gave '$returned', not the watch's group 1}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
