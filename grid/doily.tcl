namespace eval doily {
  variable home [file dirname [file normalize [info script]]]
  variable format_version 1
}

foreach part {common session tech export apply} {
  source [file join $doily::home $part.tcl]
}
unset part
