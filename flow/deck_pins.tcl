source [file join [file dirname [file dirname [file normalize [info script]]]] grid doily.tcl]

proc write_rows {path kind dbu rows} {
  set channel [open $path.tmp w]
  puts $channel "doily-deck-$kind\t1\tdbu\t$dbu"
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  file rename -force $path.tmp $path
}

read_db $::env(DECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every pin shape of every macro instance as placed; the deck's step keeps those of masters with no layout
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "macro [$inst getName] is not placed"
  }
  lassign [$inst getOrigin] x y
  set orient [$inst getOrient]
  foreach pin [dict get [doily::master_shapes $master] pins] {
    lassign $pin mterm - layer
    lappend rows [list pin [$inst getName] [$master getName] $mterm $layer {*}[doily::transform $orient $x $y [lrange $pin 3 end]]]
  }
}
write_rows $::env(DECK_PINS) pins $dbu $rows
puts "deck pins: [llength $rows] macro pin shapes"

# wires and vias of the rerouted nets
if {[info exists ::env(DECK_NETS)] && $::env(DECK_NETS) ne ""} {
  set channel [open $::env(DECK_NETS) r]
  set names [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  set rows {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of $::env(DECK_NETS) is not in $::env(DECK_DB)"
    }
    foreach box [doily::net_boxes $net] {
      lappend rows [list shape $name {*}$box]
    }
  }
  write_rows $::env(DECK_NET_SHAPES) nets $dbu $rows
  puts "deck nets: [llength $names] nets, [llength $rows] shapes"
}

# the DEF with the database's own LEFs, so that a stream of it finds every via and master it names
if {[info exists ::env(DECK_DEF)] && $::env(DECK_DEF) ne ""} {
  write_def $::env(DECK_DEF)
  set db [ord::get_db]
  file mkdir $::env(DECK_LEF)
  odb::write_tech_lef [$db getTech] $::env(DECK_LEF)/tech.lef
  foreach library [$db getLibs] {
    odb::write_lef $library $::env(DECK_LEF)/[$library getName].lef
  }
}
