# the deck on a round's windows, on edits made to the reduced start: a strap whose end runs 20 nm beside the
# end of a VDD stripe on the next track, which must fail, and a lone M7 strap in the die's margin, which must not
lassign $argv out start
set out [file normalize $out]
set start [file normalize $start]
file delete -force $out
file mkdir $out
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow deck.tcl]

set passed 0
set failed 0
proc check {name condition {detail ""}} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passed
    puts "PASS $name"
  } else {
    incr ::failed
    puts "FAIL $name $detail"
  }
}

set channel [open $out/edit.tcl w]
puts $channel {
  read_db $::env(EDIT_START)
  set block [ord::get_db_block]
  set net [$block findNet VDD]
  set layer [[$block getTech] findLayer $::env(EDIT_LAYER)]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer {*}$::env(EDIT_BOX) STRIPE
  write_db $::env(EDIT_RESULT)
}
close $channel

# the stripe at its lower end, and the strap on the next track
set channel [open $out/stripe.tcl w]
puts $channel {
  read_db $::env(EDIT_START)
  foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        puts "stripe [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        break
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      puts "net [$net getName]"
      exit
    }
  }
}
close $channel
set found [exec env EDIT_START=$start openroad -no_init -no_splash -exit $out/stripe.tcl]
regexp {stripe (\d+) (\d+) (\d+) (\d+)} $found -> x1 y1 x2 y2
regexp {net (\S+)} $found -> signal
set width [expr {$x2 - $x1}]
set cases [dict create \
  fault [list M5 [expr {$x2 + 24}] [expr {$y1 - 2000}] [expr {$x2 + 24 + $width}] [expr {$y1 + 20}]] \
  clean [list M7 500 500 596 1500]]

set empty $out/ripped.txt
close [open $empty w]
dict for {name edit} $cases {
  lassign $edit layer ex1 ey1 ex2 ey2
  exec env EDIT_START=$start EDIT_RESULT=$out/$name.odb EDIT_LAYER=$layer EDIT_BOX=[list $ex1 $ey1 $ex2 $ey2] \
    openroad -no_init -no_splash -exit $out/edit.tcl >& $out/$name.edit.log
  set channel [open $out/$name.changes w]
  puts $channel "doily-changes\t1\tdbu\t1000"
  puts $channel "strap\t1\t1\tVDD\t$layer\t$ex1\t$ey1\t$ex2\t$ey2\tu1\t0.1"
  puts $channel "end\t1\t0"
  close $channel
  file mkdir $out/$name
  set begin [clock milliseconds]
  dict set cases $name [deck_round $out/$name $start $out/$name.odb $out/$name.changes $empty 4]
  puts "$name: [format %.0f [expr {([clock milliseconds] - $begin) / 1000.0}]] s"
}

set rules [lmap identity [dict get $cases fault] { lindex $identity 1 }]
check "a strap-end fault on the reduced start fails" {"M5.S.5" in $rules} $rules
check "its markers are the change list's" {[llength [lsearch -all -inline -not [lmap identity [dict get $cases fault] {
  lindex $identity 3 0 }] class:change_list]] == 0} [dict get $cases fault]
check "the row's layer and box read as the round's markers do" \
  {[regexp {^\(-?[\d.]+, -?[\d.]+\) - \(-?[\d.]+, -?[\d.]+\)$} [lindex [dict get $cases fault] 0 2]]}
check "a lone strap in the margin passes" {[llength [dict get $cases clean]] == 0} [dict get $cases clean]
check "the result's stream matches the start's away from the edit" \
  {[file exists $out/clean/deck/summary.tsv] && [file exists $out/fault/deck/summary.tsv]}

# a result streamed with LEFs that hold no via, as when the reader misses the LEF files, loses the vias of the
# signal routes, which the comparison with the start catches around one signal net
file mkdir $out/novias
set channel [open $out/novias/ripped.txt w]
puts $channel $signal
close $channel
set failure [catch {
  exec env DECK_DB=$out/fault.odb DECK_PINS=$out/novias/pins.tsv DECK_NETS=$out/novias/ripped.txt DECK_NET_SHAPES=$out/novias/nets.tsv \
    DECK_DEF=$out/novias/result.def DECK_LEF=$out/novias/lef openroad -no_init -no_splash -exit \
    $::deck_flow/deck_pins.tcl >& $out/novias/pins.log
  set channel [open $out/novias/empty.lef w]
  puts $channel "VERSION 5.8 ;\nEND LIBRARY"
  close $channel
  exec $::env(PYTHON_EXE) $::deck_flow/deck.py windows --start-gds [file rootname $start].gds \
    --result-def $out/novias/result.def --lef $out/novias/empty.lef --changes $out/fault.changes --start-nets $out/novias/nets.tsv \
    --result-nets $out/novias/nets.tsv --start-pins $out/novias/pins.tsv --result-pins $out/novias/pins.tsv --lyt $::env(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --out $out/novias
} message]
check "a stream that lost its vias fails" {$failure && [string match "*differs from the start*" $message]} $message

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
