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
