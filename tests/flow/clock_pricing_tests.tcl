# pricing of load on a path's clock trees: a strap beside the launching register's clock branch makes the
# clock arrive later there, so the path loses slack with no load on its data nets. Run by make test-flow
set here [file dirname [file normalize [info script]]]
set flow [file normalize $here/../../flow]
set work [file normalize [lindex $argv 0]]
file delete -force $work
file mkdir $work
set passed 0
set failed 0

# one line a test, "pass NAME" or "FAIL NAME: what was seen", so that a listed miss can be told apart
proc check {name label condition} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passed
    puts "pass $name"
  } else {
    incr ::failed
    puts "FAIL $name: $label"
  }
}

if {![info exists env(PLATFORM_DIR)] || ![file isdirectory $env(PLATFORM_DIR)]} {
  puts "FAIL clock.platform: PLATFORM_DIR does not name the platform folder"
  puts "0 passed, 1 failed"
  exit 1
}
set platform $env(PLATFORM_DIR)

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

proc write_spef {path added} {
  set channel [open $path w]
  puts $channel "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"clocked\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  foreach {net driver loads} $::nets {
    set total [expr {0.5 + ([dict exists $added $net] ? [dict get $added $net] : 0.0)}]
    puts $channel "*D_NET $net $total\n*CONN"
    foreach pin [list $driver {*}$loads] {
      if {[lindex $pin 0] eq "P"} {
        puts $channel "*P [lindex $pin 1] [lindex $pin 2]"
      } else {
        puts $channel "*I $pin [expr {$pin eq $driver ? "O" : "I"}]"
      }
    }
    puts $channel "*CAP\n1 [node $driver] $total\n*RES"
    set index 0
    foreach load $loads {
      puts $channel "[incr index] [node $driver] [node $load] 1.0"
    }
    puts $channel "*END\n"
  }
  close $channel
}

# groups and the nets within their reach, each with the load that it adds
proc write_inputs {name triples} {
  set added [dict create]
  set reach {}
  foreach {group net femtofarads} $triples {
    set before [expr {[dict exists $added $net] ? [dict get $added $net] : 0.0}]
    dict set added $net [expr {$before + $femtofarads}]
    lappend reach "reach\t$group\t$net"
  }
  write_spef $::work/$name.spef $added
  set channel [open $::work/$name.added w]
  dict for {net femtofarads} $added {
    puts $channel "added\t$net\t$femtofarads"
  }
  close $channel
  set channel [open $::work/$name.reach w]
  puts $channel [join $reach \n]
  close $channel
}

proc run_script {script log settings} {
  foreach {name value} $settings {
    set ::env($name) $value
  }
  set status [catch {exec openroad -no_init -no_splash -exit $::flow/$script >& $log}]
  foreach {name value} $settings {
    unset ::env($name)
  }
  return [expr {!$status}]
}

proc read_list {path} {
  if {![file exists $path]} {
    return {}
  }
  set channel [open $path r]
  set items [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  return $items
}

set design [list ROUND_LEFS [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef] \
  ROUND_VERILOG $here/../cases/pricing_clock/clocked.v ROUND_TOP clocked \
  ROUND_SDC $here/../cases/pricing_clock/clocked.sdc \
  ROUND_LIBS [list $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]]

write_spef $work/start.spef {}
set ran [run_script timing.tcl $work/start_timing.log [concat $design ROUND_SPEF $work/start.spef ROUND_OUT $work/start]]
check clock.start_timing "start timing runs" {$ran}
set start_wns ""
foreach line [read_list $work/start.tsv] {
  lassign [split $line \t] figure value
  if {$figure eq "setup_wns"} {
    set start_wns $value
  }
}
check clock.start_slack "start slack is positive" {$start_wns ne "" && $start_wns > 0}
if {$start_wns eq ""} {
  puts "$passed passed, [incr failed] failed"
  exit 1
}

proc price {name} {
  set ok [run_script price.tcl $::work/$name.log [concat $::design ROUND_SPEF $::work/$name.spef \
    ROUND_START_WNS $::start_wns ROUND_ADDED $::work/$name.added ROUND_REACH $::work/$name.reach \
    ROUND_PRICE_MIN_FF 0.001 ROUND_OUT $::work/$name ROUND_START_ELECTRICAL $::work/start.electrical]]
  if {!$ok} {
    return fail
  }
  return [lsort -integer [lmap line [read_list $::work/$name.banned] { lindex [split $line \t] 1 }]]
}

# the worst path is the input d2, timed against the launching register's clock pin, so that branch's delay
# sets its launch. Load on the launching branch alone: the path falls below the start and the group beside
# that branch goes, at the register's own clock net and a level up the tree, and the next plan is told to keep
# clear of both clock branches as of every net of the path
write_inputs leaf {5 clk_launch 2.0 6 n8 0.0001}
set banned [price leaf]
check clock.launch_register_net "load on the launching register's clock net drops the group beside it (got $banned)" {$banned eq {5}}
write_inputs launch {4 clk_launch_root 4.0 6 n8 0.0001}
set banned [price launch]
set held [lsort [read_list $work/launch.critical]]
check clock.launch_branch_above "load a level up the launching clock branch drops the group beside it (got $banned)" {$banned eq {4}}
check clock.held_clock_nets "the failing path's clock branches are held with its data nets (got $held)" \
  {"clk_launch_root" in $held && "clk_launch" in $held && "clk_capture" in $held && "m0" in $held && "q" ni $held}

# load on the capturing branch alone delays the capture edge, which gives the path room: nothing goes
write_inputs capture {7 clk_capture 2.0}
set banned [price capture]
check clock.capture_gives_room "load on the capturing clock branch alone drops nothing (got $banned)" {$banned eq {}}

# an output port as the endpoint: with a large output delay the worst path runs from the capturing register
# to the port q, and load on that register's clock branch makes it launch later
dict set design ROUND_SDC $here/../cases/pricing_clock/clocked_output.sdc
set ran [run_script timing.tcl $work/output_timing.log [concat $design ROUND_SPEF $work/start.spef ROUND_OUT $work/output]]
set start_wns ""
foreach line [read_list $work/output.tsv] {
  lassign [split $line \t] figure value
  if {$figure eq "setup_wns"} {
    set start_wns $value
  }
}
check clock.output_start "the output port's path sets the start slack" {$ran && $start_wns ne "" && $start_wns < 0.05}
if {$start_wns ne ""} {
  write_inputs output_load {8 clk_capture 2.0}
  set banned [price output_load]
  check clock.output_port_launch "load on the clock branch that launches a path to an output port drops the group beside it (got $banned)" \
    {$banned eq {8}}
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
