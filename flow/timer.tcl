foreach library $::env(ROUND_LIBS) {
  read_liberty $library
}

# the design comes as a database or, for small test cases, as a netlist
if {[info exists ::env(ROUND_DB)] && $::env(ROUND_DB) ne ""} {
  read_db $::env(ROUND_DB)
} else {
  foreach lef $::env(ROUND_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(ROUND_VERILOG)
  link_design $::env(ROUND_TOP)
}

read_sdc $::env(ROUND_SDC)
if {[info exists ::env(ROUND_RC)] && $::env(ROUND_RC) ne ""} {
  source $::env(ROUND_RC)
}
read_spef $::env(ROUND_SPEF)
set_propagated_clock [all_clocks]

# sign-off derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {[info exists ::env(ROUND_TYPICAL_ONLY)] && $::env(ROUND_TYPICAL_ONLY) ne ""} {
  set single_view [get_lib_cells $::env(ROUND_TYPICAL_ONLY)]
  set_timing_derate -early 0.90 -cell_delay $single_view
  set_timing_derate -late 1.10 -cell_delay $single_view
}

# a net the parasitics miss times as an ideal wire, so the count is a figure of its own
sta::with_output_to_variable report {
  report_parasitic_annotation
}
if {![regexp {Found (\d+) unannotated drivers} $report - unannotated]} {
  error "cannot read the parasitic annotation report"
}
puts "unannotated drivers: $unannotated"

proc path_nets {path_end} {
  set nets {}
  foreach pin [[$path_end path] pins] {
    set net [$pin net]
    if {$net ne "NULL"} {
      lappend nets [get_full_name $net]
    }
  }
  return [lsort -unique $nets]
}

# net of a pin named in a path report, found by the network's own path name; a name that names no pin or
# port, or a pin without a net, stops the script, since a clock net left out would pass unseen
proc report_pin_net {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "the path report names $name, which is no pin or port of the design"
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port]} {
    # a top-level port's pin gives no net of its own; the net that it drives carries its name
    set net [sta::find_net $name]
  }
  if {$net eq "NULL" || $net eq ""} {
    error "the path report names $name, whose net the design does not give"
  }
  return [get_full_name $net]
}

# nets of the clock tree up to the register pin that a path's input delay is timed against
# (set_input_delay -reference_pin). The timer does not list them among the path's pins, and its report with
# the clock expanded gives them ahead of the line "input external delay"; a path without such a line gives none
proc reference_clock_nets {path_end} {
  sta::set_report_path_format full_clock_expanded
  # the redirect evaluates its body in a scope of its own, and hides an error there, so the body carries the
  # path itself and an empty report stops the script
  sta::with_output_to_variable report [list sta::report_path_end $path_end]
  set text $report
  if {![string match "*data arrival time*" $text]} {
    error "the report of the path to [get_full_name [$path_end pin]] gives no data arrival time"
  }
  set names {}
  set found 0
  foreach line [split $text \n] {
    if {[string match "*input external delay*" $line]} {
      set found 1
      break
    }
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {[regexp {^\s*-?[\d.]+\s+-?[\d.]+\s+[\^vrf]\s+(\S+)\s+\(} $line -> name]} {
      lappend names $name
    }
  }
  if {!$found} {
    return {}
  }
  set nets {}
  foreach name $names {
    lappend nets {*}[report_pin_net $name]
  }
  return [lsort -unique $nets]
}

# nets of the clock tree that captures a path
proc capture_clock_nets {path_end} {
  set clock_path [$path_end target_clk_path]
  if {$clock_path eq "NULL" || $clock_path eq ""} {
    return {}
  }
  set nets {}
  foreach pin [$clock_path pins] {
    set net [$pin net]
    if {$net ne "NULL"} {
      lappend nets [get_full_name $net]
    }
  }
  return [lsort -unique $nets]
}

# every pin over its max slew, max capacitance or max fanout limit, or within the given share of it, with
# Liberty's and the SDC's limits: a list of kind, pin, net, value, limit (ns, fF or loads) and status (over or
# near), and the count of pins over each limit. A pin is over its limit where the timer's report of violators
# lists it. Its full report also marks some pins violated that the violators' check passes (54 capacitance pins
# of the reduced block under a 5 fF limit), and signoff counts the violators' report, so those pins are near
proc electrical_pins {margin} {
  set all [limit_report {}]
  set over [limit_report -violators]
  set rows {}
  set counts [dict create]
  foreach kind {slew capacitance fanout} {
    set violators [expr {[dict exists $over $kind] ? [dict get $over $kind] : {}}]
    set checked [expr {[dict exists $all $kind] ? [dict get $all $kind] : {}}]
    dict for {pin row} $violators {
      lappend rows [list $kind $pin [pin_net_name $pin] {*}$row over]
    }
    dict for {pin row} $checked {
      lassign $row value limit
      if {![dict exists $violators $pin] && $value >= (1.0 - $margin) * $limit} {
        lappend rows [list $kind $pin [pin_net_name $pin] $value $limit near]
      }
    }
    set timer_count [sta::max_${kind}_violation_count]
    if {[dict size $violators] != $timer_count} {
      error "the report of violators gives [dict size $violators] pins over the max $kind limit, the timer $timer_count"
    }
    dict set counts ${kind}_violators $timer_count
    dict set counts ${kind}_checked [dict size $checked]
  }
  return [list $rows $counts]
}

# the timer's check report of the three limits as kind, pin, value and limit, in ns, fF or loads; a pin that is
# reported once a transition keeps its worse row, and a line that the parse does not know stops the script
proc limit_report {flag} {
  # one kind a call, as signoff asks for them: with no fanout limit, the three together crash the timer's
  # fanout check when asked for violators
  set report ""
  foreach kind {slew capacitance fanout} {
    sta::with_output_to_variable text [list report_check_types -max_$kind {*}$flag -max_count 1000000000 \
      -no_line_splits -digits 6]
    append report $text \n
  }
  set scales [dict create slew [expr {[sta::time_ui_sta 1.0] / 1e-9}] \
    capacitance [expr {[sta::capacitance_ui_sta 1.0] / 1e-15}] fanout 1.0]
  set found [dict create]
  set kind ""
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s} $line]} {
      continue
    }
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[\d.eE+-]+)\s+(-?[\d.eE+-]+)\s+(-?[\d.eE+-]+)?\s*\((MET|VIOLATED)\)$} $line -> pin limit value]
        || $kind eq ""} {
      error "cannot read the line of the limit report: $line"
    }
    set scale [dict get $scales $kind]
    set row [list [expr {$value * $scale}] [expr {$limit * $scale}]]
    if {![dict exists $found $kind $pin]
        || [lindex $row 0] - [lindex $row 1] > [lindex [dict get $found $kind $pin] 0] - [lindex [dict get $found $kind $pin] 1]} {
      dict set found $kind $pin $row
    }
  }
  return $found
}

# net of a pin or port, or - for a pin on no net
proc pin_net_name {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "the limit report names $name, which is no pin or port of the design"
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port]} {
    set net [sta::find_net $name]
  }
  if {$net eq "NULL" || $net eq ""} {
    return -
  }
  return [get_full_name $net]
}

proc write_electrical {path rows} {
  set channel [open $path.tmp w]
  puts $channel "kind\tpin\tnet\tvalue\tlimit\tstatus"
  foreach row $rows {
    lassign $row kind pin net value limit status
    puts $channel [join [list $kind $pin $net [format %.6g $value] [format %.6g $limit] $status] \t]
  }
  close $channel
  file rename -force $path.tmp $path
}
