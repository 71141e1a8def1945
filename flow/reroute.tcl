source [file join [file dirname [file normalize [info script]]] markers.tcl]
set step $::env(ROUND_STEP)
set work $::env(ROUND_WORK)

proc read_list {path} {
  if {$path eq "" || ![file exists $path]} {
    return {}
  }
  set channel [open $path r]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return [lsearch -all -inline -not $names {}]
}

proc write_list {path names} {
  set channel [open $path.tmp w]
  foreach name $names {
    puts $channel $name
  }
  close $channel
  file rename -force $path.tmp $path
}

# each net statement of a DEF section, by name, with its white space made even
proc def_section {path section} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set begin [string first "\n$section " $text]
  set end [string first "\nEND $section" $text $begin]
  if {$begin < 0 || $end < 0} {
    return [dict create]
  }
  set body [string range $text [string first ";" $text $begin]+1 $end]
  set statements [dict create]
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {[string index $statement 0] ne "-"} {
      continue
    }
    set words [regexp -all -inline {\S+} $statement]
    dict set statements [lindex $words 1] [join $words " "]
  }
  return $statements
}

set held [read_list $::env(ROUND_HELD)]

switch $step {
  prepare {
    read_db $::env(ROUND_DB)
    set block [ord::get_db_block]

    # nets that the router's checker flags against supply metal
    check_markers $work/markers.rpt
    set channel [open $work/markers.rpt r]
    set report [read $channel]
    close $channel
    set flagged {}
    foreach {- sources} [regexp -all -inline {srcs: ([^\n]*)} $report] {
      set nets {}
      set supply 0
      foreach {- source} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $source]
        if {$net eq "NULL"} {
          continue
        }
        if {[$net getSigType] in {POWER GROUND}} {
          set supply 1
        } else {
          lappend nets $source
        }
      }
      if {$supply} {
        lappend flagged {*}$nets
      }
    }

    set marked [lsort -unique [concat [read_list $::env(ROUND_NETS)] $flagged]]
    set rip {}
    set blocked {}
    foreach name $marked {
      if {$name in $held} {
        lappend blocked $name
      } else {
        lappend rip $name
      }
    }
    write_list $work/rip.txt $rip
    write_list $work/held_marked.txt $blocked
    puts "nets to reroute: [llength $rip], held nets flagged: [llength $blocked]"

    # the scratch session reads the design from LEF and DEF
    odb::write_tech_lef [ord::get_db_tech] $work/tech.lef
    set count 0
    foreach library [[ord::get_db] getLibs] {
      odb::write_macro_lef $library $work/cells[incr count].lef
    }
    write_def $work/before.def
  }

  route {
    read_lef $work/tech.lef
    foreach lef [lsort -dictionary [glob $work/cells*.lef]] {
      read_lef $lef
    }
    read_def $work/before.def
    set block [ord::get_db_block]

    # held nets become special wiring, so the router can neither rip nor move them
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach name $held {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "held net $name is not in the design"
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      set special [odb::dbSWire_create $net ROUTED]
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
          set box [$shape cget -shape]
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getVia]
            }
            set point [$shape cget -point]
            odb::dbSBox_create $special $via [$point x] [$point y] NONE
          } else {
            odb::dbSBox_create $special [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
          }
        }
      }
      odb::dbWire_destroy $wire
      $net setSpecial
    }

    # nets whose pins the router found no access to in an earlier attempt
    set rip [read_list $work/rip.txt]
    foreach pin [read_list $work/stuck_pins.txt] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend rip [[$iterm getNet] getName]
      }
    }
    set rip [lsort -unique $rip]
    foreach name $rip {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "net $name to reroute is not in the design"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    write_list $work/ripped.txt $rip

    set_routing_layers -signal $::env(ROUND_SIGNAL_LAYERS) -clock $::env(ROUND_CLOCK_LAYERS)
    set_global_routing_layer_adjustment $::env(ROUND_SIGNAL_LAYERS) $::env(ROUND_LAYER_ADJUSTMENT)
    global_route
    foreach name $held {
      foreach guide [[$block findNet $name] getGuides] {
        odb::dbGuide_destroy $guide
      }
    }
    detailed_route -output_drc $work/route_drc.rpt {*}$::env(ROUND_ROUTE_ARGS)
    puts "router violations: [detailed_route_num_drvs]"
    write_def $work/routed.def
  }

  splice {
    read_db $::env(ROUND_DB)
    set block [ord::get_db_block]

    # nets whose wiring the reroute changed; held nets left as they were
    set before [def_section $work/before.def NETS]
    set after [def_section $work/routed.def NETS]
    set changed {}
    dict for {name statement} $before {
      if {$name in $held} {
        continue
      }
      if {![dict exists $after $name]} {
        error "net $name is missing from the routed design"
      }
      if {[dict get $after $name] ne $statement} {
        lappend changed $name
      }
    }

    # vias the router made that the database lacks yet
    set vias {}
    dict for {name statement} [def_section $work/routed.def VIAS] {
      if {[$block findVia $name] eq "NULL"} {
        lappend vias "$statement ;"
      }
    }

    set channel [open $work/routed.def r]
    set text [read $channel]
    close $channel
    set head [string range $text 0 [string first "\nDIEAREA" $text]]
    set patch [open $work/patch.def w]
    puts $patch $head
    if {[llength $vias]} {
      puts $patch "VIAS [llength $vias] ;"
      puts $patch [join $vias \n]
      puts $patch "END VIAS"
    }
    puts $patch "NETS [llength $changed] ;"
    foreach name $changed {
      puts $patch "[dict get $after $name] ;"
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "net $name of the DEF is not in the database"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts $patch "END NETS"
    puts $patch "END DESIGN"
    close $patch
    read_def -floorplan_initialize $work/patch.def

    set unrouted {}
    foreach name $changed {
      if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
      }
    }
    if {[llength $unrouted]} {
      error "[llength $unrouted] rerouted nets were not read back: [lrange $unrouted 0 9]"
    }
    write_list $work/changed.txt $changed
    puts "nets with new wiring: [llength $changed]"
    write_db $::env(ROUND_OUTPUT).tmp
    file rename -force $::env(ROUND_OUTPUT).tmp $::env(ROUND_OUTPUT)
  }

  default {
    error "unknown step $step"
  }
}
