namespace eval doily {
  variable corners {slow typical fast}
  variable session [dict create]
}

proc doily::load_design {args} {
  variable corners
  variable session
  set command doily::load_design
  set option [options $command $args {-db -sdc -spef -liberty -rc -voltage} {-db -sdc -spef -liberty}]

  set db [ord::get_db]
  if {[$db getChip] ne "NULL"} {
    fail $command "a database is already loaded, start a fresh session"
  }
  foreach key {-spef -liberty} {
    if {[lsort [dict keys [dict get $option $key]]] ne [lsort $corners]} {
      fail $command "$key must give exactly the corners $corners"
    }
  }
  set files [list [dict get $option -db] [dict get $option -sdc]]
  foreach corner $corners {
    lappend files [dict get $option -spef $corner] {*}[dict get $option -liberty $corner]
  }
  if {[dict exists $option -rc]} {
    lappend files [dict get $option -rc]
  }
  foreach path $files {
    if {![file readable $path]} {
      fail $command "cannot read $path"
    }
  }

  # corners and libraries
  define_corners {*}$corners
  set libraries [dict create]
  foreach corner $corners {
    set before [get_libs -quiet *]
    foreach path [dict get $option -liberty $corner] {
      read_liberty -corner $corner $path
    }
    dict set libraries $corner [lmap library [get_libs -quiet *] {
      if {$library in $before} continue
      set library
    }]
  }

  read_db [dict get $option -db]
  read_sdc [dict get $option -sdc]
  if {[dict exists $option -rc]} {
    source [dict get $option -rc]
  }
  foreach corner $corners {
    read_spef -corner $corner [dict get $option -spef $corner]
  }

  # sign-off conditions
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05

  if {[dict exists $option -voltage]} {
    set volts [voltage_value $command [dict get $option -voltage]]
  } else {
    set volts [library_voltage $command [dict get $libraries typical]]
  }

  set session [dict create \
    db [file normalize [dict get $option -db]] \
    volts $volts \
    libraries $libraries]
  return
}

# six significant digits keep the supply record alike in every session.
proc doily::voltage_value {command value} {
  if {![string is double -strict $value] || $value <= 0} {
    fail $command "the supply voltage must be a positive number, not '$value'"
  }
  return [format %.6g $value]
}

# typical corner supply
proc doily::library_voltage {command libraries} {
  set found [dict create]
  foreach library $libraries {
    set conditions [$library default_operating_conditions]
    if {$conditions eq "NULL"} {
      continue
    }
    dict lappend found [voltage_value $command [$conditions voltage]] [get_name $library]
  }
  if {[dict size $found] == 0} {
    fail $command "no typical library states an operating voltage, give -voltage"
  }
  if {[dict size $found] > 1} {
    fail $command "typical libraries disagree on the supply ([dict keys $found]), give -voltage"
  }
  return [lindex [dict keys $found] 0]
}

proc doily::session_value {command key} {
  variable session
  if {![dict exists $session $key]} {
    fail $command "the session was not opened with doily::load_design"
  }
  return [dict get $session $key]
}
