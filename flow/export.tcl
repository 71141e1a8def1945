source $::env(ROUND_GRID)

set liberty [dict create]
set spef [dict create]
foreach corner {slow typical fast} {
  dict set liberty $corner $::env(ROUND_LIBS_[string toupper $corner])
  dict set spef $corner $::env(ROUND_SPEF_[string toupper $corner])
}
set options [list -db $::env(ROUND_DB) -sdc $::env(ROUND_SDC) -spef $spef -liberty $liberty]
if {[info exists ::env(ROUND_RC)] && $::env(ROUND_RC) ne ""} {
  lappend options -rc $::env(ROUND_RC)
}
doily::load_design {*}$options

set layers {}
if {[info exists ::env(ROUND_LAYERS)] && $::env(ROUND_LAYERS) ne ""} {
  set layers [list -layers [split $::env(ROUND_LAYERS) ,]]
}
doily::export -dir $::env(ROUND_EXPORT) -vcd $::env(ROUND_VCD) -scope $::env(ROUND_SCOPE) {*}$layers

# a Liberty file with this session's units and no cell, for the grid analysis, which must not
# read the cells' own power
sta::with_output_to_variable units {
  report_units
}
set scales [dict create]
foreach {- quantity scale} [regexp -all -inline -line {^\s*(\w+)\s+(\S+)$} $units] {
  dict set scales $quantity $scale
}
foreach quantity {time capacitance resistance voltage current power} {
  if {![dict exists $scales $quantity]} {
    error "report_units gives no $quantity unit"
  }
}
regexp {^([0-9.]+)(\S+)$} [dict get $scales capacitance] - load_value load_unit
set channel [open $::env(ROUND_UNITS) w]
puts $channel "library (units) {"
puts $channel "  time_unit : \"[dict get $scales time]\" ;"
puts $channel "  capacitive_load_unit ($load_value, [string tolower $load_unit]) ;"
puts $channel "  pulling_resistance_unit : \"[dict get $scales resistance]\" ;"
puts $channel "  voltage_unit : \"[string toupper [dict get $scales voltage]]\" ;"
puts $channel "  current_unit : \"[dict get $scales current]\" ;"
puts $channel "  leakage_power_unit : \"[dict get $scales power]\" ;"
puts $channel "}"
close $channel
