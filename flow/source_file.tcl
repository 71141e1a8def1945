# the flow's grid analysis with a source file at the supply pins, a bad input for its source checks

# supply volts as the export states them
set volts_by_net [dict create]
set channel [open $::env(ROUND_EXPORT)/grid r]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "supply"} {
    dict set volts_by_net [lindex $fields 1] [lindex $fields 3]
  }
}
close $channel

# one file a net, since the analysis takes one voltage a file
proc source_file {net} {
  set path $::env(ROUND_OUT)/$net.vsrc
  if {[file exists $path]} {
    return $path
  }
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set channel [open $path w]
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set size [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / $dbu}]
        puts $channel [format "%.4f,%.4f,%.4f,%s" [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] $size [dict get $::volts_by_net $net]]
      }
    }
  }
  close $channel
  return $path
}

proc net_option {arguments} {
  return [lindex $arguments [expr {[lsearch -exact $arguments -net] + 1}]]
}

rename analyze_power_grid pin_sourced_analyze_power_grid
proc analyze_power_grid {args} {
  pin_sourced_analyze_power_grid {*}$args -vsrc [source_file [net_option $args]]
}

rename write_pg_spice pin_sourced_write_pg_spice
proc write_pg_spice {args} {
  set file [lindex $args end]
  pin_sourced_write_pg_spice {*}[lrange $args 0 end-1] -vsrc [source_file [net_option $args]] $file
}

source [file join [file dirname [file normalize [info script]]] grid_analysis.tcl]
