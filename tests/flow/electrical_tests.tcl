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

# rows of an electrical file by kind and pin, each as net, value and limit
proc electrical {path} {
  set rows [dict create]
  foreach line [lrange [read_list $path] 1 end] {
    lassign [split $line \t] kind pin net value limit status
    dict set rows $kind,$pin [list $net $value $limit $status]
  }
  return $rows
}

proc figure {path name} {
  foreach line [read_list $path] {
    lassign [split $line \t] figure value
    if {$figure eq $name} {
      return $value
    }
  }
  return none
}

if {![info exists env(PLATFORM_DIR)] || ![file isdirectory $env(PLATFORM_DIR)]} {
  puts "FAIL electrical.platform: PLATFORM_DIR does not name the platform folder"
  puts "0 passed, 1 failed"
  exit 1
}
set platform $env(PLATFORM_DIR)
unset -nocomplain env(ROUND_ELECTRICAL_MARGIN)

# the small case of the pricing tests: a chain of eight inverters between two registers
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

set libraries [list $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
set design [list ROUND_LEFS [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef] \
  ROUND_VERILOG $here/../cases/pricing_clock/clocked.v ROUND_TOP clocked \
  ROUND_SDC $here/../cases/pricing_clock/clocked.sdc ROUND_LIBS $libraries]

# --- the timer's limits: Liberty's 320 ps transition limit of the slow corner, passed by every pin of the
# unloaded case, and broken at the output of inv_3 and the input of inv_4 when n3 carries 30 fF; n5 with
# 20 fF comes within 10% of it
write_spef $work/unloaded.spef {}
set ran [run_script timing.tcl unloaded [concat $design ROUND_SPEF $work/unloaded.spef ROUND_OUT $work/unloaded]]
check electrical.timing_runs {$ran} {timing.tcl stopped on the small case (see $work/unloaded.log)}
set rows [electrical $work/unloaded.electrical]
check electrical.unloaded_none {[dict size $rows] == 0} {the unloaded case lists the pins [dict keys $rows]}
check electrical.unloaded_count {[figure $work/unloaded.tsv slew_violators] == 0 && [figure $work/unloaded.tsv slew_checked] > 20} \
  {the unloaded case gives [figure $work/unloaded.tsv slew_violators] slew violators of [figure $work/unloaded.tsv slew_checked] pins checked}
check electrical.header {[lindex [read_list $work/unloaded.electrical] 0] eq "kind\tpin\tnet\tvalue\tlimit\tstatus"} \
  {the electrical file begins with '[lindex [read_list $work/unloaded.electrical] 0]'}

write_spef $work/loaded.spef {n3 30.0 n5 20.0}
set ran [run_script timing.tcl loaded [concat $design ROUND_SPEF $work/loaded.spef ROUND_OUT $work/loaded]]
set rows [electrical $work/loaded.electrical]
set seen [lsort [lmap key [dict keys $rows] { expr {[string match slew,* $key] ? $key : [continue]} }]]
check electrical.loaded_pins {$ran && $seen eq {slew,inv_3/Y slew,inv_4/A slew,inv_5/Y slew,inv_6/A}} \
  {30 fF on n3 and 20 fF on n5 list the slew of '$seen' (see $work/loaded.log)}
lassign [expr {[dict exists $rows slew,inv_3/Y] ? [dict get $rows slew,inv_3/Y] : {none 0 0 none}}] net value limit status
check electrical.loaded_over {$net eq "n3" && abs($limit - 0.32) < 1e-6 && $value > $limit && $status eq "over"} \
  {inv_3/Y is listed $status on '$net' at $value ns against $limit ns, not over Liberty's 0.32 ns on n3}
lassign [expr {[dict exists $rows slew,inv_5/Y] ? [dict get $rows slew,inv_5/Y] : {none 0 0 none}}] net value limit status
check electrical.loaded_near {$net eq "n5" && $value <= $limit && $value >= 0.9 * $limit && $status eq "near"} \
  {inv_5/Y is listed $status on '$net' at $value ns against $limit ns, not near, within 10% below it, on n5}
check electrical.loaded_count {[figure $work/loaded.tsv slew_violators] == 2} \
  {the loaded case gives [figure $work/loaded.tsv slew_violators] slew violators, not the two pins of n3}

# the SDC's own limit, tighter than Liberty's, is read in its place
write_text $work/limits.sdc "[read [open $here/../cases/pricing_clock/clocked.sdc]]set_max_transition 30 \[current_design\]\nset_max_fanout 1 \[current_design\]\n"
set ran [run_script timing.tcl sdc_limits [concat [dict replace $design ROUND_SDC $work/limits.sdc] \
  ROUND_SPEF $work/loaded.spef ROUND_OUT $work/sdc_limits]]
set rows [electrical $work/sdc_limits.electrical]
lassign [expr {[dict exists $rows slew,inv_5/Y] ? [dict get $rows slew,inv_5/Y] : {none 0 0 none}}] net value limit status
check electrical.sdc_slew {$ran && abs($limit - 0.03) < 1e-6 && $value > $limit} \
  {with set_max_transition 30 inv_5/Y reads $value ns against $limit ns (see $work/sdc_limits.log)}
lassign [expr {[dict exists $rows fanout,clk] ? [dict get $rows fanout,clk] : {none 0 0 none}}] net value limit status
check electrical.sdc_fanout {$net eq "clk" && $value == 2 && $limit == 1} \
  {with set_max_fanout 1 the port clk reads a fanout of $value against $limit on '$net', not 2 against 1 on clk}
check electrical.sdc_fanout_count {[figure $work/sdc_limits.tsv fanout_violators] == 2} \
  {set_max_fanout 1 gives [figure $work/sdc_limits.tsv fanout_violators] fanout violators, not clk and clk_capture's driver}

# a margin of zero lists the violators alone
set ran [run_script timing.tcl no_margin [concat $design ROUND_SPEF $work/loaded.spef ROUND_OUT $work/no_margin \
  ROUND_ELECTRICAL_MARGIN 0]]
set seen [lsort [dict keys [electrical $work/no_margin.electrical]]]
check electrical.no_margin {$ran && $seen eq {slew,inv_3/Y slew,inv_4/A}} {a margin of zero lists '$seen'}

# --- pricing on the small case, with the start's WNS set far below every path, so that only the limits can
# drop a group: 30 fF on n3 takes inv_3/Y over, and group 7 lies in reach of n3
set ran [run_script timing.tcl start [concat $design ROUND_SPEF $work/unloaded.spef ROUND_OUT $work/start]]
check electrical.price_start {$ran && [file exists $work/start.electrical]} {the start's timing did not run (see $work/start.log)}

proc price {name start added reach} {
  write_spef $::work/$name.spef $added
  write_text $::work/$name.added [join [lmap {net femtofarads} $added {string cat added\t$net\t$femtofarads}] \n]\n
  write_text $::work/$name.reach [join [lmap {group net} $reach {string cat reach\t$group\t$net}] \n]\n
  set ran [run_script price.tcl $name [concat $::design ROUND_SPEF $::work/$name.spef ROUND_START_WNS -100 \
    ROUND_ADDED $::work/$name.added ROUND_REACH $::work/$name.reach ROUND_PRICE_MIN_FF 0.001 ROUND_OUT $::work/$name \
    ROUND_START_ELECTRICAL $start]]
  if {!$ran} {
    return [list fail fail fail]
  }
  set banned [lmap line [read_list $::work/$name.banned] { lindex [split $line \t] 1 }]
  return [list $banned [read_list $::work/$name.critical] [read_list $::work/$name.unreached]]
}

lassign [price priced_over $work/start.electrical {n3 30.0 n5 0.2} {7 n3 8 n5}] banned critical unreached
check electrical.price_over {$banned eq {7} && $critical eq {n3}} \
  {n3 taken over its limit beside group 7 dropped '$banned' and held '$critical', not group 7 and n3 (see $work/priced_over.log)}
check electrical.price_over_file {[llength [read_list $work/priced_over.electrical]] == 3} \
  {the priced pins are '[read_list $work/priced_over.electrical]', not the header and the two pins of n3}
lassign [price priced_unreached $work/start.electrical {n3 30.0} {8 n5}] banned critical unreached
check electrical.price_unreached {$banned eq {} && $unreached eq {n3}} \
  {n3 over its limit with no group in reach dropped '$banned' and left '$unreached' unreached, not n3}

# a start on which n3 fails already: the pin may not rise in pricing, and may stay as it was
set ran [run_script timing.tcl start_over [concat $design ROUND_SPEF $work/loaded.spef ROUND_OUT $work/start_over]]
lassign [price priced_rise $work/start_over.electrical {n3 30.5 n5 20.0} {7 n3 8 n5}] banned critical unreached
check electrical.price_rise {$ran && $banned eq {7}} {n3 failing at the start and 0.5 fF heavier dropped '$banned', not group 7}
lassign [price priced_same $work/start_over.electrical {n3 30.0 n5 20.0} {7 n3 8 n5}] banned critical unreached
check electrical.price_same {$banned eq {} && $critical eq {}} \
  {n3 failing at the start and priced as it was dropped '$banned' and held '$critical', not nothing}

# a start without its electrical file stops pricing
lassign [price priced_no_start $work/missing.electrical {n3 30.0} {7 n3}] banned
check electrical.price_no_start {$banned eq "fail"} {pricing without the start's electrical file gave '$banned', not a stop}

# --- the acceptance check and the noise band, in round.tcl's procs run in an interpreter of their own with the
# router's check left out
proc round_procs {out} {
  file mkdir $out
  set channel [open $::flow/round.tcl r]
  set text [read $channel]
  close $channel
  set child [interp create]
  $child eval [list set argv [list start $out]]
  $child eval [list info script $::flow/round.tcl]
  $child eval [string range $text 0 [string first "\nswitch \$mode" $text]]
  $child eval {
    proc new_violations {start result} {
      return {}
    }
    set ::corners slow
    set ::bands [dict create setup_wns [dict create slow 0.0005] setup_tns [dict create slow 0.0005] \
      slew_pin [dict create slow 0.002] capacitance_pin [dict create slow 0.01] fanout_pin [dict create slow 0.0]]
  }
  return $child
}

proc measured {dir} {
  return [dict create dir $dir setup_wns [dict create slow 0.03] setup_tns [dict create slow 0.0] \
    unannotated [dict create slow 0] opens 0 held_changed 0]
}

proc write_pins {dir rows} {
  file mkdir $dir
  write_text $dir/timing_slow.paths ""
  set text "kind\tpin\tnet\tvalue\tlimit\tstatus\n"
  foreach row $rows {
    lassign $row kind pin net value limit
    append text [join [list {*}$row [expr {$value > $limit ? "over" : "near"}]] \t] \n
  }
  write_text $dir/timing_slow.electrical $text
}

# inv_3/Y fails at the start, inv_5/Y comes near its limit and inv_7/Y fails and is cleared by every result
set start_dir $work/judge/start
write_pins $start_dir {{slew inv_3/Y n3 0.33 0.32} {slew inv_5/Y n5 0.30 0.32} {slew inv_7/Y n7 0.335 0.32}}

proc judged {name rows} {
  set dir $::work/judge/$name
  write_pins $dir $rows
  set child [round_procs $::work/judge/round]
  set stage $::work/judge/round/$name
  file mkdir $stage
  set status [catch {$child eval [list judge $stage [measured $::start_dir] [measured $dir]]} returned]
  interp delete $child
  if {$status} {
    return [list error $returned {}]
  }
  return [lrange $returned 0 1]
}

lassign [judged pushed_over {{slew inv_3/Y n3 0.33 0.32} {slew inv_5/Y n5 0.321 0.32} {slew inv_6/Y n6 0.325 0.32}}] failures nets
check electrical.judge_pushed_over {[llength $failures] == 2 && $nets eq {n5 n6}} \
  {inv_5/Y and inv_6/Y pushed over their limit gave the failures '$failures' on '$nets', not two on n5 and n6}
lassign [judged worse_beyond {{slew inv_3/Y n3 0.333 0.32} {slew inv_5/Y n5 0.30 0.32}}] failures nets
check electrical.judge_worse_beyond {[llength $failures] == 1 && $nets eq {n3} && [string match "*band*" [lindex $failures 0]]} \
  {inv_3/Y up by 3 ps against a band of 2 ps gave the failures '$failures' on '$nets', not one on n3}
lassign [judged worse_within {{slew inv_3/Y n3 0.3315 0.32} {slew inv_5/Y n5 0.30 0.32}}] failures nets
# the judged pins' file in the result's folder, as pin and verdict
proc verdicts {name} {
  return [lsort [lmap row [lrange [read_list $::work/judge/$name/electrical.tsv] 1 end] {
    set fields [split $row \t]
    list [lindex $fields 2] [lindex $fields end]
  }]]
}
set verdicts [verdicts worse_within]
check electrical.judge_worse_within {$failures eq {} && $nets eq {} && $verdicts eq {{inv_3/Y held} {inv_7/Y cleared}}} \
  {inv_3/Y up by 1.5 ps within a band of 2 ps gave the failures '$failures' on '$nets' and the verdicts '$verdicts'}
lassign [judged cleared {{slew inv_7/Y n7 0.31 0.32}}] failures nets
set verdicts [verdicts cleared]
check electrical.judge_cleared {$failures eq {} && $nets eq {} && $verdicts eq {{inv_3/Y cleared} {inv_7/Y cleared}}} \
  {pins cleared of their violations gave the failures '$failures' and the verdicts '$verdicts'}

# a capacitance pin new over its limit fails as a slew pin does, and a result without its file stops the check
lassign [judged capacitance {{slew inv_3/Y n3 0.33 0.32} {capacitance inv_5/Y n5 47.0 46.08}}] failures nets
check electrical.judge_capacitance {[llength $failures] == 1 && $nets eq {n5}} \
  {inv_5/Y over its capacitance limit gave the failures '$failures' on '$nets', not one on n5}
file delete $work/judge/cleared/timing_slow.electrical
set child [round_procs $work/judge/round]
set status [catch {$child eval [list judge $work/judge/round/cleared [measured $start_dir] [measured $work/judge/cleared]]} returned]
interp delete $child
check electrical.judge_no_file {$status != 0} {a result without its electrical file was judged: '$returned'}

# the rollback takes the groups in reach of the failing pin's net: group 1 lies beside n5, group 2 far off
source [file normalize $here/../../engine/tests/exports.tcl]
testexport::start electrical_block {0 0 80000 80000}
foreach {net box} {n5 {20000 20000 20072 60000} n3 {60000 20000 60072 60000}} {
  testexport::signal_net $net 0.5 0.5
  testexport::signal_wire $net M2 $box
}
testexport::write $work/export
set groups [dict create 1 [dict create gain 1.0 boxes {{M3 20100 30000 20172 31000}}] \
  2 [dict create gain 2.0 boxes {{M3 40000 30000 40072 31000}}]]
set child [round_procs $work/judge/round]
$child eval [list index_shapes $work/export]
set status [catch {$child eval [list group_reach $groups]} pairs]
set removed [lsort -unique [lmap pair $pairs { expr {[lindex $pair 1] eq "n5" ? [lindex $pair 0] : [continue]} }]]
interp delete $child
check electrical.rollback_reach {$status == 0 && $removed eq {1}} {the groups in reach of n5 are '$removed', not group 1}

# --- the noise band: inv_3/Y is listed in every run and moves by 1.5 ps at most; inv_5/Y, listed in three of
# the four runs, moves more and is left out
set runs {}
foreach {name slew_3 slew_5 cap} {band0 0.33 0.30 40.0 band1 0.331 0.305 40.2 band2 0.3295 - 40.1 band3 0.3302 0.29 40.0} {
  set rows [list [list slew inv_3/Y n3 $slew_3 0.32] [list capacitance inv_3/Y n3 $cap 46.08]]
  if {$slew_5 ne "-"} {
    lappend rows [list slew inv_5/Y n5 $slew_5 0.32]
  }
  write_pins $work/band/$name $rows
  lappend runs [dict create dir $work/band/$name setup_wns [dict create slow [expr {0.03 + [llength $runs] * 0.0001}]] \
    setup_tns [dict create slow 0.0] hold_wns [dict create slow 0.01]]
}
set child [round_procs $work/band/round]
set status [catch {$child eval [list noise_band $runs]} returned]
interp delete $child
set band [dict create]
foreach line [read_list $work/band/round/progress.tsv] {
  lassign [split $line \t] stage figure where value
  if {$stage eq "band"} {
    dict set band $figure,$where $value
  }
}
proc band_of {key} {
  return [expr {[dict exists $::band $key] ? [dict get $::band $key] : "none"}]
}
check electrical.band_slew {$status == 0 && abs([band_of slew_pin,slow] - 0.0015) < 1e-9 && [band_of slew_pins,slow] == 1} \
  {the slew band is [band_of slew_pin,slow] ns over [band_of slew_pins,slow] pins, not 0.0015 ns over inv_3/Y alone ($returned)}
check electrical.band_capacitance {abs([band_of capacitance_pin,slow] - 0.2) < 1e-9 && [band_of fanout_pin,slow] == 0} \
  {the capacitance band is [band_of capacitance_pin,slow] fF and the fanout band [band_of fanout_pin,slow], not 0.2 fF and 0}

# a run without its folder stops the band
set child [round_procs $work/band/round]
set status [catch {$child eval [list noise_band [lreplace $runs 1 1 [dict remove [lindex $runs 1] dir]]]} returned]
interp delete $child
check electrical.band_no_folder {$status != 0} {a run without its folder gave a band: '$returned'}

# a band file without the electrical bands is an error, and one with them is read
set timing_rows "stage\tfigure\twhere\tvalue\nband\tsetup_wns\tslow\t0.0001\nband\tsetup_tns\tslow\t0.0\n"
write_text $work/band/old.tsv $timing_rows
write_text $work/band/new.tsv "${timing_rows}band\tslew_pin\tslow\t0.0015\nband\tcapacitance_pin\tslow\t0.2\nband\tfanout_pin\tslow\t0\n"
proc bands_read {path} {
  set child [round_procs $::work/band/round]
  $child eval [list set ::env(ROUND_BAND) $path]
  set status [catch {$child eval {read_bands; dict get $::bands slew_pin slow}} returned]
  interp delete $child
  return [list $status $returned]
}
lassign [bands_read $work/band/old.tsv] status returned
check electrical.bands_missing {$status != 0 && [string match "*no slew_pin band*" $returned]} \
  {a band file without the electrical bands gave '$returned', not an error that names slew_pin}
lassign [bands_read $work/band/new.tsv] status returned
check electrical.bands_read {$status == 0 && $returned == 0.0015} {a band file with the electrical bands gave '$returned'}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
