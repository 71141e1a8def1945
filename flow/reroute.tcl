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

    # held nets are read as fixed wiring, which the router checks its rules against and never rips. As
    # special wiring they hid end-of-line rules from it, and it moved their neighbours into new corner
    # spacing markers to mend violations that were not there
    set channel [open $work/before.def r]
    set text [read $channel]
    close $channel
    set nets_at [string first "\nNETS " $text]
    foreach name $held {
      set begin [string first " - $name " $text $nets_at]
      if {$begin < 0} {
        error "held net $name is not in the design"
      }
      set end [string first ";" $text $begin]
      set routed [string first "+ ROUTED " $text $begin]
      if {$routed >= 0 && $routed < $end} {
        set text [string replace $text $routed [expr {$routed + 7}] "+ FIXED "]
      }
    }
    set channel [open $work/held_fixed.def w]
    puts -nonewline $channel $text
    close $channel
    unset text
    read_def $work/held_fixed.def
    file delete $work/held_fixed.def
    set block [ord::get_db_block]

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

    # the pass rule: the router's own schedule, one pass at a time, stopped once the violation count has
    # not fallen below its value of two passes before, at zero, or at the cap. Its first three passes rip
    # only unrouted nets, as the router does on a design that holds routing
    set shape 8
    set marker 32
    set schedule [list \
      [list 7 0 3 $shape 0 $shape 0.95 3 1] \
      [list 7 -2 3 $shape $shape $shape 0.95 3 1] \
      [list 7 -5 3 $shape $shape $shape 0.95 3 1]]
    foreach {offset fixed} {0 2 -1 2 -2 2 -3 2 -4 2 -5 2 -6 2} {
      lappend schedule [list 7 $offset 8 $shape $marker [expr {$fixed * $shape}] 0.95 0 0]
    }
    foreach {offset fixed} {0 3 -1 3 -2 3 -3 3 -4 3 -5 4 -6 4} {
      lappend schedule [list 7 $offset 8 [expr {2 * $shape}] $marker [expr {$fixed * $shape}] 0.95 0 0]
    }
    set cap [expr {min([setting_or ROUND_ROUTE_PASSES 16], [llength $schedule])}]
    set stall [setting_or ROUND_ROUTE_STALL 2]
    detailed_route -single_step_dr -output_drc $work/route_drc.rpt {*}[setting_or ROUND_ROUTE_ARGS {}]
    set counts {}
    for {set pass 0} {$pass < $cap} {incr pass} {
      drt::step_dr {*}[lindex $schedule $pass]
      set count [detailed_route_num_drvs]
      lappend counts $count
      puts "router pass $pass: $count violations"
      if {[route_settled $counts $stall]} {
        break
      }
    }
    drt::step_end
    puts "router violations: [detailed_route_num_drvs] after [llength $counts] passes: $counts"
    write_list $work/passes.txt $counts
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
