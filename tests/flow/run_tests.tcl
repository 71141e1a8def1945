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

if {![info exists env(PLATFORM_DIR)] || ![file isdirectory $env(PLATFORM_DIR)]} {
  puts "not ok: PLATFORM_DIR does not name the platform folder"
  puts "0 passed, 1 failed"
  exit 1
}
set platform $env(PLATFORM_DIR)

# the pricing case: a critical path that sets the worst slack and gets nothing, a long path like
# it but with lighter nets, and a short path with room
set nets {
  clk      {P clk I}         {launch_crit:CLK capture_crit:CLK launch_long:CLK capture_long:CLK launch_short:CLK capture_short:CLK}
  d_crit   {P d_crit I}      {launch_crit:D}
  crit0    {launch_crit:QN}  {crit_1:A}
  crit1    {crit_1:Y}        {crit_2:A}
  crit2    {crit_2:Y}        {crit_3:A}
  crit3    {crit_3:Y}        {crit_4:A}
  crit4    {crit_4:Y}        {crit_5:A}
  crit5    {crit_5:Y}        {crit_6:A}
  crit6    {crit_6:Y}        {crit_7:A}
  crit7    {crit_7:Y}        {crit_8:A}
  crit8    {crit_8:Y}        {capture_crit:D}
  q_crit_n {capture_crit:QN} {out_crit:A}
  q_crit   {out_crit:Y}      {{P q_crit O}}
  d_long   {P d_long I}      {launch_long:D}
  d_short  {P d_short I}     {launch_short:D}
  long0    {launch_long:QN}  {long_1:A}
  long1    {long_1:Y}        {long_2:A}
  long2    {long_2:Y}        {long_3:A}
  long3    {long_3:Y}        {long_4:A}
  long4    {long_4:Y}        {long_5:A}
  long5    {long_5:Y}        {long_6:A}
  long6    {long_6:Y}        {long_7:A}
  long7    {long_7:Y}        {long_8:A}
  long8    {long_8:Y}        {capture_long:D}
  q_long_n {capture_long:QN} {out_long:A}
  q_long   {out_long:Y}      {{P q_long O}}
  short0   {launch_short:QN} {short_1:A}
  short1   {short_1:Y}       {short_2:A}
  short2   {short_2:Y}       {capture_short:D}
  q_short_n {capture_short:QN} {out_short:A}
  q_short  {out_short:Y}     {{P q_short O}}
}
set base_ff 0.5
set critical_ff 0.6

# each net of the long path takes a little from three overlapping groups (1 to 11), each net of the
# short path the same from groups 20 to 22
set couplings {}
for {set k 0} {$k <= 8} {incr k} {
  foreach group [list [expr {$k + 1}] [expr {$k + 2}] [expr {$k + 3}]] {
    lappend couplings $group long$k 0.1
  }
}
foreach net {short0 short1 short2} {
  foreach group {20 21 22} {
    lappend couplings $group $net 0.1
  }
}

proc node {pin} {
  if {[lindex $pin 0] eq "P"} {
    return [lindex $pin 1]
  }
  return $pin
}

proc write_spef {path added} {
  set channel [open $path w]
  puts $channel "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"chain\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  foreach {net driver loads} $::nets {
    set total [expr {([string match crit* $net] ? $::critical_ff : $::base_ff) + ([dict exists $added $net] ? [dict get $added $net] : 0.0)}]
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

proc write_inputs {name pairs} {
  set added [dict create]
  set reach {}
  foreach {group net femtofarads} $pairs {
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
  set saved [array get ::env]
  foreach {name value} $settings {
    set ::env($name) $value
  }
  set status [catch {exec openroad -no_init -no_splash -exit $::flow/$script >& $log}]
  foreach {name value} $settings {
    unset ::env($name)
  }
  return [expr {!$status}]
}

set design [list ROUND_LEFS [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef] \
  ROUND_VERILOG $here/../cases/pricing_chain/chain.v ROUND_TOP chain ROUND_SDC $here/../cases/pricing_chain/chain.sdc \
  ROUND_LIBS [list $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]]

# start timing
write_spef $work/start.spef {}
set ran [run_script timing.tcl $work/start_timing.log [concat $design ROUND_SPEF $work/start.spef ROUND_OUT $work/start]]
check "start timing runs" {$ran}
set start_wns ""
if {$ran} {
  set channel [open $work/start.tsv r]
  foreach line [split [read $channel] \n] {
    lassign [split $line \t] figure value
    if {$figure eq "setup_wns"} {
      set start_wns $value
    }
  }
  close $channel
}
check "start slack is small and positive" {$start_wns ne "" && $start_wns > 0 && $start_wns < 0.03}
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
  set channel [open $::work/$name.banned r]
  set groups {}
  foreach line [split [string trim [read $channel]] \n] {
    if {$line ne ""} {
      lappend groups [lindex [split $line \t] 1]
    }
  }
  close $channel
  return [lsort -integer $groups]
}

# the whole list: every group on the long path goes, those on the short path stay
write_inputs all $couplings
set banned [price all]
check "pricing drops the eleven groups on the long path and only those (got $banned)" \
  {$banned eq {1 2 3 4 5 6 7 8 9 10 11}}

# any one net's share alone leaves the path above the start's slack, so a per-net rule passes it
set alone {}
foreach {group net femtofarads} $couplings {
  if {$net eq "long4"} {
    lappend alone $group $net $femtofarads
  }
}
write_inputs one_net $alone
set banned [price one_net]
check "one net's additions alone drop nothing (got $banned)" {$banned eq {}}

# the short path's additions alone drop nothing
write_inputs short [lrange $couplings end-26 end]
set banned [price short]
check "the short path's additions drop nothing (got $banned)" {$banned eq {}}

# load on the first four nets of the long path alone: every net of the failing path goes to the next plan
set front {}
foreach k {0 1 2 3} {
  lappend front [expr {$k + 1}] long$k 1.0
}
write_inputs front $front
set banned [price front]
set held {}
if {[file exists $work/front.critical]} {
  set channel [open $work/front.critical r]
  set held [lsort [lsearch -all -inline -not [split [read $channel] \n] {}]]
  close $channel
}
set missing {}
for {set k 0} {$k <= 8} {incr k} {
  if {"long$k" ni $held} {
    lappend missing long$k
  }
}
check "pricing names every net of the failing path, loaded or not, and no other signal net (got $held)" \
  {$banned eq {1 2 3 4} && ![llength $missing] && ![llength [lsearch -all -regexp $held {^(crit|short|q_|d_)}]]}

# missing parasitics stop the pricing
write_inputs broken $couplings
file delete $work/broken.spef
check "pricing without parasitics fails" {[price broken] eq "fail"}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
