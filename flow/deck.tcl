set deck_flow [file dirname [file normalize [info script]]]

proc deck_step {log args} {
  if {[catch {exec {*}$args >& $log}]} {
    set channel [open $log r]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    error "deck: [file rootname [file tail $log]] failed (see $log): [lindex $lines end]"
  }
}

# the deck from M1 up on windows around a round's edits and rerouted nets, against the same windows of the
# start. Returns the failing markers as layer, rule, box and sources, the form of the routing check's rows
proc deck_round {stage start result changes ripped {threads 4}} {
  set flow $::deck_flow
  set python [expr {[info exists ::env(DECK_PYTHON)] && $::env(DECK_PYTHON) ne "" ? $::env(DECK_PYTHON) : $::env(PYTHON_EXE)}]
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
  set deck $platform/drc/asap7.lydrc
  set lyt $platform/KLayout/asap7.lyt
  set out [file normalize $stage/deck]
  file delete -force $out
  file mkdir $out/lef

  # the start as the flow streamed it, beside its database
  if {[file extension $start] eq ".gds"} {
    set start_gds $start
    set start [file rootname $start].odb
  } else {
    set start_gds [file rootname $start].gds
  }
  foreach path [list $start $start_gds $result $changes $ripped $deck $lyt] {
    if {![file exists $path]} {
      error "deck: $path does not exist"
    }
  }

  # pins and rerouted nets of both, and the result's DEF with the database's own LEFs
  deck_step $out/start_pins.log env DECK_DB=$start DECK_PINS=$out/start_pins.tsv DECK_NETS=$ripped \
    DECK_NET_SHAPES=$out/start_nets.tsv openroad -no_init -no_splash -exit $flow/deck_pins.tcl
  deck_step $out/result_pins.log env DECK_DB=$result DECK_PINS=$out/result_pins.tsv DECK_NETS=$ripped \
    DECK_NET_SHAPES=$out/result_nets.tsv DECK_DEF=$out/result.def DECK_LEF=$out/lef \
    openroad -no_init -no_splash -exit $flow/deck_pins.tcl

  deck_step $out/generate.log $python $flow/deck.py generate --deck $deck --out $out/m1.drc --from-m1
  deck_step $out/windows.log $python $flow/deck.py windows --start-gds $start_gds --result-def $out/result.def \
    --lef {*}[lsort [glob $out/lef/*.lef]] --changes $changes --start-nets $out/start_nets.tsv \
    --result-nets $out/result_nets.tsv --start-pins $out/start_pins.tsv --result-pins $out/result_pins.tsv \
    --lyt $lyt --out $out

  set channel [open $out/summary.tsv r]
  set windows [dict get [string map {\t " "} [read $channel]] windows]
  close $channel
  if {$windows == 0} {
    return {}
  }

  # both cuts side by side, each on half the threads
  set half [expr {max(1, $threads / 2)}]
  set jobs {}
  foreach side {start result} {
    lappend jobs [open |[list $python $flow/deck.py run --deck $out/m1.drc --gds $out/${side}_windows.gds \
      --pins $out/${side}_black_boxes.tsv --lyt $lyt --threads $half --out $out/$side 2>@1] r]
  }
  set failed {}
  foreach job $jobs side {start result} {
    set text [read $job]
    set channel [open $out/$side.log w]
    puts -nonewline $channel $text
    close $channel
    if {[catch {close $job}]} {
      lappend failed "$side: [lindex [split [string trim $text] \n] end]"
    }
  }
  if {[llength $failed]} {
    error "deck: the deck did not run on the windows: [join $failed {; }]"
  }

  # exit 1 is a comparison that found failing markers, anything else a comparison that did not run
  set status [catch {exec $python $flow/deck.py compare --start $out/start --result $out/result \
    --result-gds $out/result_windows.gds --windows $out/windows.tsv --changes $changes \
    --start-nets $out/start_nets.tsv --result-nets $out/result_nets.tsv --lyt $lyt --out $out/compare \
    >& $out/compare.log} message options]
  set channel [open $out/compare.log r]
  set log [read $channel]
  close $channel
  set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
  if {![regexp {DECK COMPARE (PASS|FAIL)} $log -> verdict] || $code != ($verdict eq "FAIL")} {
    error "deck: the comparison did not finish (see $out/compare.log)"
  }
  set identities {}
  set channel [open $out/compare/failing.tsv r]
  foreach line [split [string trimright [read $channel] \n] \n] {
    if {$line ne ""} {
      lassign [split $line \t] layer rule box sources
      lappend identities [list $layer $rule $box [split $sources]]
    }
  }
  close $channel
  return $identities
}
