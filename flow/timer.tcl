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
