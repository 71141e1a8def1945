set out $::env(ROUND_OUT)

# units only: with the cells' Liberty read, the analysis would add the timer's own power to the
# currents set below
read_liberty $::env(ROUND_UNITS)
read_db $::env(ROUND_DB)

# the same layer resistances as the export's session
if {[info exists ::env(ROUND_RC)] && $::env(ROUND_RC) ne ""} {
  source $::env(ROUND_RC)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets and volts as the export states them
set channel [open $::env(ROUND_EXPORT)/grid r]
set supplies [dict create]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "supply"} {
    dict set supplies [lindex $fields 1] [lindex $fields 3]
  }
}
close $channel
set vdd 0
dict for {name volts} $supplies {
  set vdd [expr {max($vdd, $volts)}]
  set_pdnsim_net_voltage -net $name -voltage $volts
}
if {$vdd <= 0} {
  error "the export names no powered supply net"
}

# the export's currents; no Liberty is read, since the timer's own power would add to them
set currents [dict create]
set channel [open $::env(ROUND_EXPORT)/loads r]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "instance"} {
    dict set currents [lindex $fields 1] [lindex $fields 7]
  }
}
close $channel

# every instance gets a power, a zero one too, or the netlist writer below fails on it
set total 0.0
foreach instance [$block getInsts] {
  set name [$instance getName]
  set amperes [expr {[dict exists $currents $name] ? [dict get $currents $name] : 0.0}]
  set total [expr {$total + $amperes}]
  set_pdnsim_inst_power -inst $name -power [expr {$amperes * $vdd}]
}
if {[dict size $currents] == 0} {
  error "the export gives no instance current"
}
puts "loads: [dict size $currents] instances, [format %.6g $total] A"

set figures [open $out/analysis.tsv.tmp w]
puts $figures "load_amperes\t$total"
dict for {name volts} $supplies {
  set net [$block findNet $name]

  # every supply pin box must hold a via of its own net on the pin's layer
  set pins {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $pins]} {
    error "$name has no supply pin"
  }
  set sites {}
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set layers [lmap part [$via getBoxes] { [$part getTechLayer] getName }]
      lappend sites [list $layers [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach pin $pins {
    lassign $pin layer x1 y1 x2 y2
    set covered 0
    foreach site $sites {
      lassign $site layers x y
      if {$layer in $layers && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      error "supply pin of $name on $layer at ([expr {$x1 / double($dbu)}], [expr {$y1 / double($dbu)}]) covers no via of its net"
    }
  }

  analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv -error_file $out/$name.errors.rpt
  write_pg_spice -net $name $out/$name.sp

  # sources of the analysis's own netlist
  set sources {}
  set channel [open $out/$name.sp r]
  while {[gets $channel line] >= 0} {
    if {![string match V* $line]} {
      continue
    }
    if {![regexp {^V\S*\s+Node_([^_\s]+)_(-?\d+)_(-?\d+)\s+0\s} $line - layer x y]} {
      close $channel
      error "source of $name in $out/$name.sp not understood: $line"
    }
    lappend sources [list $layer $x $y]
  }
  close $channel

  # a source file or a generated pattern puts the sources on the top layer, which after an edit above the
  # pins lies off them, so each source must stand in a supply pin box of its net on the pin's layer
  foreach source $sources {
    lassign $source source_layer x y
    set inside 0
    foreach pin $pins {
      lassign $pin layer x1 y1 x2 y2
      if {$source_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      error "source of $name on $source_layer at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) lies in no supply pin box of its net on that layer"
    }
  }

  # the analysis drops a pin that maps to no node without an error, so each pin must feed a source
  foreach pin $pins {
    lassign $pin layer x1 y1 x2 y2
    set fed 0
    foreach source $sources {
      lassign $source source_layer x y
      if {$source_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set fed 1
        break
      }
    }
    if {!$fed} {
      error "supply pin of $name on $layer at ([expr {$x1 / double($dbu)}], [expr {$y1 / double($dbu)}]) feeds no node of the analysis"
    }
  }
  puts $figures "sources\t$name\t[llength $sources]\t[llength $pins]"

  # worst drop at an instance's own supply pin
  set channel [open $out/$name.voltage.csv r]
  gets $channel
  set worst -1.0
  set where ""
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$volts > 0 ? $volts - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where $instance
    }
  }
  close $channel
  if {$worst < 0} {
    error "the analysis of $name gave no instance voltage"
  }
  puts $figures "worst\t$name\t[expr {$worst * 1000.0}]\t$where"
}
close $figures
file rename -force $out/analysis.tsv.tmp $out/analysis.tsv
