set flow [file dirname [file normalize [info script]]]
set home [file dirname $flow]

# an installed tool keeps the engine in bin/ beside share/doily-pdn; a checkout has it where make engine
# leaves it, unless DOILY_ENGINE names another
if {[file tail $home] eq "doily-pdn" && [file tail [file dirname $home]] eq "share"} {
  set engine [file normalize [file join $home .. .. bin doily]]
  set default_rules [file join $home rules asap7.tsv]
} else {
  set engine [file join $home build engine doily]
  if {[info exists env(DOILY_ENGINE)] && $env(DOILY_ENGINE) ne ""} {
    set engine [file normalize $env(DOILY_ENGINE)]
  }
  set default_rules [file join $home engine rules asap7.tsv]
}
set grid [file join $home grid doily.tcl]

set usage "usage: doily-flow --version
       doily-flow check CONFIG
       doily-flow start|noise|baseline|run|replay|summary CONFIG --out DIR \[--no-baseline\]"

proc stop {message {status 2}} {
  puts stderr "doily-flow: $message"
  exit $status
}

# key: kind, required, default and the round setting it gives
set keys {
  database        {file     1 {}  ROUND_DB}
  constraints     {file     1 {}  ROUND_SDC}
  liberty_slow    {files    1 {}  ROUND_LIBS_SLOW}
  liberty_typical {files    1 {}  ROUND_LIBS_TYPICAL}
  liberty_fast    {files    1 {}  ROUND_LIBS_FAST}
  extraction_slow {file     1 {}  ROUND_RCX_SLOW}
  extraction_typical {file  1 {}  ROUND_RCX_TYPICAL}
  extraction_fast {file     1 {}  ROUND_RCX_FAST}
  rc_script       {file     0 {}  ROUND_RC}
  vcd             {file     1 {}  ROUND_VCD}
  scope           {word     1 {}  ROUND_SCOPE}
  power_report    {file     0 {}  {}}
  signoff         {file     1 {}  ROUND_SIGNOFF}
  signoff_root    {folder   0 {}  {}}
  supply_nets     {words    1 {}  {}}
  strap_layers    {words    1 {}  {}}
  export_layers   {words    0 {}  ROUND_LAYERS}
  signal_layers   {word     1 {}  ROUND_SIGNAL_LAYERS}
  clock_layers    {word     1 {}  ROUND_CLOCK_LAYERS}
  typical_only    {words    0 {}  ROUND_TYPICAL_ONLY}
  rules           {file     0 {}  {}}
  setup_margin    {number   0 0.0134 {}}
  hold_margin     {number   0 0.0061 {}}
  plan_options    {words    0 {}  {}}
  threads         {count    0 4   ROUND_THREADS}
  rounds          {count    0 3   ROUND_ROUNDS}
  price_iterations {count   0 12  ROUND_PRICE_ITERATIONS}
  noise_threads   {counts   0 {4 3 2} ROUND_NOISE_THREADS}
  noise_min_nets  {count    0 20  ROUND_NOISE_MIN_NETS}
  noise_jobs      {count    0 3   {}}
  route_passes    {count    0 16  ROUND_ROUTE_PASSES}
  route_stall     {count    0 2   ROUND_ROUTE_STALL}
  route_options   {words    0 {}  ROUND_ROUTE_ARGS}
  stripe_pitch    {number   0 5.4 {}}
  track_pitch     {number   0 0.064 {}}
  pitches         {numbers  0 {}  ROUND_PITCHES}
  baseline_batch  {count    0 2   ROUND_BATCH}
  baseline_jobs   {count    0 2   {}}
  replay_list     {file     0 {}  ROUND_LIST}
  replay_origin   {folder   0 {}  ROUND_ORIGIN}
  timeout         {count    0 14400 ROUND_TIMEOUT}
  slots           {count    0 2   ROUND_SLOTS}
  slot_folder     {path     0 {}  ROUND_SLOT_DIR}
  marker_tile     {number   0 40  ROUND_MARKER_TILE}
  marker_halo     {number   0 2   ROUND_MARKER_HALO}
  stock_flow      {words    0 {}  {}}
  stock_results   {folder   0 {}  {}}
  stock_objects   {folder   0 {}  {}}
}
set corners {slow typical fast}

# configuration: one key a line, its values a Tcl list, paths from the file's own folder
proc read_configuration {path} {
  global keys
  if {[catch {open $path r} channel]} {
    stop "cannot read the configuration $path"
  }
  set lines [split [read $channel] \n]
  close $channel
  set folder [file dirname [file normalize $path]]
  set values [dict create]
  set lines_of [dict create]
  set errors {}
  set number 0
  foreach line $lines {
    incr number
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} {
      continue
    }
    if {[catch {llength $text}]} {
      lappend errors "$path:$number: the line is not a key and a Tcl list of values"
      continue
    }
    set key [lindex $text 0]
    if {![dict exists $keys $key]} {
      lappend errors "$path:$number: unknown key $key"
      continue
    }
    if {[dict exists $lines_of $key]} {
      lappend errors "$path:$number: key $key is given again (first on line [dict get $lines_of $key])"
      continue
    }
    dict set lines_of $key $number
    dict set values $key [lrange $text 1 end]
  }

  foreach key [dict keys $keys] {
    lassign [dict get $keys $key] kind required
    if {[string match liberty_* $key]} {
      continue
    }
    if {$required && ![dict exists $values $key]} {
      lappend errors "$path: required key $key is not given"
    }
  }
  foreach corner $::corners {
    if {![dict exists $values liberty_$corner] || ![llength [dict get $values liberty_$corner]]} {
      lappend errors "$path: no Liberty is given for the $corner corner (key liberty_$corner)"
    }
  }

  set config [dict create folder $folder path [file normalize $path]]
  dict for {key value} $values {
    set where "$path:[dict get $lines_of $key]: $key"
    lassign [dict get $keys $key] kind
    if {![llength $value] && ![string match liberty_* $key]} {
      lappend errors "$where has no value"
      continue
    }
    set single [expr {$kind in {file folder path word number count}}]
    if {$single && [llength $value] != 1} {
      lappend errors "$where takes one value, not [llength $value]"
      continue
    }
    switch $kind {
      file - folder - path {
        set value [file normalize [file join $folder [lindex $value 0]]]
        if {$kind eq "file" && (![file isfile $value] || ![file readable $value])} {
          lappend errors "$where: no readable file $value"
        }
        if {$kind eq "folder" && ![file isdirectory $value]} {
          lappend errors "$where: no folder $value"
        }
      }
      files {
        set found {}
        foreach pattern $value {
          set name [file join $folder $pattern]
          if {[string match {*[*?[]*} $pattern]} {
            set matches [lsort [glob -nocomplain -types f $name]]
            if {![llength $matches]} {
              lappend errors "$where: no file matches $pattern"
            }
            lappend found {*}[lmap match $matches { file normalize $match }]
          } elseif {![file isfile $name] || ![file readable $name]} {
            lappend errors "$where: no readable file [file normalize $name]"
          } else {
            lappend found [file normalize $name]
          }
        }
        set value $found
      }
      word {
        set value [lindex $value 0]
      }
      number - numbers {
        foreach item $value {
          if {![string is double -strict $item] || $item <= 0} {
            lappend errors "$where: $item is not a positive number"
          }
        }
        if {$kind eq "number"} {
          set value [lindex $value 0]
        }
      }
      count - counts {
        foreach item $value {
          if {![string is integer -strict $item] || $item < 1} {
            lappend errors "$where: $item is not a whole number of at least 1"
          }
        }
        if {$kind eq "count"} {
          set value [lindex $value 0]
        }
      }
    }
    dict set config $key $value
  }

  # defaults
  dict for {key spec} $keys {
    lassign $spec kind required default
    if {![dict exists $config $key] && $default ne ""} {
      dict set config $key $default
    }
  }
  if {![dict exists $config signoff_root]} {
    dict set config signoff_root $folder
  }
  if {![dict exists $config rules]} {
    dict set config rules $::default_rules
  }
  if {![dict exists $config pitches]} {
    set pitches {}
    set track [dict get $config track_pitch]
    for {set pitch [expr {[dict get $config stripe_pitch] / 2.0}]} {$pitch > 2 * $track} {set pitch [expr {$pitch / 2.0}]} {
      lappend pitches [format %g $pitch]
    }
    lappend pitches [format %g $track]
    dict set config pitches $pitches
  }

  if {[dict exists $config power_report]} {
    lappend errors "$path:[dict get $lines_of power_report]: power_report: the export takes the currents'\
      activity from a VCD only, so give vcd and scope instead"
  }
  if {[dict exists $config signoff] && [file readable [dict get $config signoff]]} {
    set channel [open [dict get $config signoff] r]
    set text [read $channel]
    close $channel
    if {![regexp -line {^odb\s*=\s*"[^"]*"} $text]} {
      lappend errors "$path:[dict get $lines_of signoff]: signoff: [dict get $config signoff] gives no odb under\
        \[files\], which the routing check points at each database"
    }
  }
  foreach key {signal_layers clock_layers} {
    if {[dict exists $config $key] && ![regexp {^[^-\s]+(-[^-\s]+)?$} [dict get $config $key]]} {
      lappend errors "$path:[dict get $lines_of $key]: $key: [dict get $config $key] is not a layer or a range\
        such as M2-M7"
    }
  }
  return [list $config $errors]
}

# the VCD's scopes as paths joined by slashes, read up to the end of its definitions
proc vcd_scopes {path} {
  set channel [open $path r]
  set scopes [dict create]
  set stack {}
  while {[gets $channel line] >= 0} {
    foreach {- name} [regexp -all -inline {\$scope\s+\S+\s+(\S+)\s+\$end} $line] {
      lappend stack $name
      dict set scopes [join $stack /] 1
    }
    foreach - [regexp -all -inline {\$upscope} $line] {
      set stack [lrange $stack 0 end-1]
    }
    if {[string match {*$enddefinitions*} $line]} {
      break
    }
  }
  close $channel
  return $scopes
}

# the file of each Liberty cell, compressed or not; a cell in two files of one corner is an error, since the
# timer would take either
proc liberty_cells {key files} {
  set cells [dict create]
  set errors {}
  if {[catch {exec zgrep -H -o -E {^\s*cell\s*\(\s*"?[A-Za-z0-9_$]+} {*}$files} text]} {
    if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 1} {
      return [list $cells [list "$key: zgrep could not read the Liberty files: $text"]]
    }
    set text ""
  }
  foreach {- file name} [regexp -all -inline -line {^(.*):\s*cell\s*\(\s*"?([A-Za-z0-9_$]+)} $text] {
    if {[dict exists $cells $name] && [dict get $cells $name] ne $file} {
      lappend errors "$key: cell $name of $file is also in [dict get $cells $name]"
      continue
    }
    dict set cells $name $file
  }
  if {[llength $errors] > 5} {
    set errors [list {*}[lrange $errors 0 4] "$key: and [expr {[llength $errors] - 5}] more cells in two files"]
  }
  return [list $cells $errors]
}

# the database as openroad reads it: routing layers, supply nets, signal wiring and masters
proc database_facts {db nets} {
  set base [expr {[info exists ::env(TMPDIR)] && $::env(TMPDIR) ne "" ? $::env(TMPDIR) : "/tmp"}]
  set folder [file join $base doily-flow-[pid]-[clock clicks]]
  file mkdir $folder
  set script [file join $folder facts.tcl]
  set channel [open $script w]
  puts $channel {
read_db $::env(DOILY_FLOW_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "doily-flow\tblock\t[$block getName]"
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts "doily-flow\tlayer\t[$layer getName]"
  }
}
set signal 0
set wired 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    puts "doily-flow\tsupply\t[$net getName]\t$type"
    continue
  }
  incr signal
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
puts "doily-flow\tsignal\t$signal\t$wired"
foreach name $::env(DOILY_FLOW_NETS) {
  set net [$block findNet $name]
  puts "doily-flow\tnet\t$name\t[expr {$net eq "NULL" ? "missing" : [$net getSigType]}]"
}
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] [$master getType]
}
dict for {name type} $masters {
  puts "doily-flow\tmaster\t$name\t$type"
}
puts "doily-flow\tdone"
  }
  close $channel
  set ::env(DOILY_FLOW_DB) $db
  set ::env(DOILY_FLOW_NETS) $nets
  set failed [catch {exec openroad -no_init -no_splash -exit $script 2>@1} text]
  unset ::env(DOILY_FLOW_DB) ::env(DOILY_FLOW_NETS)
  file delete -force $folder

  set facts [dict create layers {} supplies {} nets {} masters {} signal {}]
  foreach line [split $text \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "doily-flow"} {
      continue
    }
    switch [lindex $fields 1] {
      block { dict set facts block [lindex $fields 2] }
      layer { dict lappend facts layers [lindex $fields 2] }
      supply { dict set facts supplies [lindex $fields 2] [lindex $fields 3] }
      signal { dict set facts signal [lrange $fields 2 3] }
      net { dict set facts nets [lindex $fields 2] [lindex $fields 3] }
      master { dict set facts masters [lindex $fields 2] [lindex $fields 3] }
      done { dict set facts done 1 }
    }
  }
  if {$failed || ![dict exists $facts done]} {
    set tail [join [lrange [split [string trim $text] \n] end-4 end] "\n  "]
    error "openroad could not read $db:\n  $tail"
  }
  return $facts
}

# every check before a step runs; each failure is reported and none writes a file
proc validate {path} {
  global corners
  lassign [read_configuration $path] config errors
  set missing {}
  foreach tool {openroad signoff tclsh timeout flock sha256sum zgrep} {
    if {[auto_execok $tool] eq ""} {
      lappend missing $tool
    }
  }
  if {[llength $missing]} {
    lappend errors "the tools [join $missing {, }] are not on PATH"
  }
  if {![file executable $::engine]} {
    lappend errors "the engine $::engine is not there"
  }

  if {[dict exists $config vcd] && [dict exists $config scope] && [file readable [dict get $config vcd]]} {
    set scope [string trim [dict get $config scope] /]
    if {![dict exists [vcd_scopes [dict get $config vcd]] $scope]} {
      lappend errors "scope: the VCD [dict get $config vcd] has no scope $scope"
    }
  }

  set db [expr {[dict exists $config database] ? [dict get $config database] : ""}]
  if {$db eq "" || ![file readable $db] || "openroad" in $missing} {
    return [list $config $errors]
  }
  set nets [expr {[dict exists $config supply_nets] ? [dict get $config supply_nets] : {}}]
  if {[catch {database_facts $db $nets} facts]} {
    lappend errors "database: $facts"
    return [list $config $errors]
  }

  lassign [dict get $facts signal] signal wired
  if {$signal eq "" || $wired == 0} {
    lappend errors "database: $db holds no signal wiring, so it is not routed"
  }
  dict for {name type} [dict get $facts nets] {
    if {$type eq "missing"} {
      lappend errors "supply_nets: the database has no net $name"
    } elseif {$type ne "POWER" && $type ne "GROUND"} {
      lappend errors "supply_nets: $name is a [string tolower $type] net in the database, not a power or ground net"
    }
  }
  foreach name [dict keys [dict get $facts supplies]] {
    if {[dict exists $config supply_nets] && $name ni $nets} {
      lappend errors "supply_nets: the database's supply net $name is not named, and the export takes every\
        power and ground net"
    }
  }

  set layers [dict get $facts layers]
  foreach key {strap_layers export_layers} {
    if {![dict exists $config $key]} {
      continue
    }
    foreach name [dict get $config $key] {
      if {$name ni $layers} {
        lappend errors "$key: $name is not a routing layer of the database ([join $layers { }])"
      }
    }
  }
  foreach key {signal_layers clock_layers} {
    if {![dict exists $config $key]} {
      continue
    }
    foreach name [split [dict get $config $key] -] {
      if {$name ni $layers} {
        lappend errors "$key: $name is not a routing layer of the database ([join $layers { }])"
      }
    }
  }
  if {[dict exists $config typical_only]} {
    foreach name [dict get $config typical_only] {
      if {![dict exists $facts masters $name]} {
        lappend errors "typical_only: no instance of the database is a $name"
      }
    }
  }

  # physical-only cells draw no current and need no Liberty, as in the export
  set needed {}
  dict for {name type} [dict get $facts masters] {
    if {![regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP.*)$} $type]} {
      lappend needed $name
    }
  }
  foreach corner $corners {
    if {![dict exists $config liberty_$corner] || ![llength [dict get $config liberty_$corner]]} {
      continue
    }
    lassign [liberty_cells liberty_$corner [dict get $config liberty_$corner]] cells twice
    lappend errors {*}$twice
    set lacking [lsort [lmap name $needed { expr {[dict exists $cells $name] ? [continue] : $name} }]]
    if {[llength $lacking]} {
      set shown [join [lrange $lacking 0 4] {, }]
      if {[llength $lacking] > 5} {
        append shown " and [expr {[llength $lacking] - 5}] more"
      }
      lappend errors "liberty_$corner: the Liberty of the $corner corner has no cell for\
        [llength $lacking] masters of the database: $shown"
    }
  }
  dict set config block [dict get $facts block]
  return [list $config $errors]
}

# the round settings of a configuration
proc round_settings {config} {
  global keys
  set settings [dict create ROUND_ENGINE $::engine ROUND_GRID $::grid]
  dict for {key spec} $keys {
    set name [lindex $spec 3]
    if {$name ne "" && [dict exists $config $key]} {
      dict set settings $name [join [dict get $config $key] [expr {$key eq "export_layers" ? "," : " "}]]
    }
  }
  set plan [list --rules [dict get $config rules] --setup-margin [dict get $config setup_margin] \
    --hold-margin [dict get $config hold_margin] --layers [join [dict get $config strap_layers] ,]]
  if {[dict exists $config plan_options]} {
    lappend plan {*}[dict get $config plan_options]
  }
  dict set settings ROUND_PLAN_ARGS $plan
  return $settings
}

# steps of flow/round.tcl, up to a number at once, each with its own settings over the configuration's. Every
# ROUND_ setting of the caller's environment is cleared, so that the configuration alone decides
proc run_steps {jobs steps} {
  global running failures
  set running 0
  set failures {}
  set waiting $steps
  while {[llength $waiting] || $running} {
    while {$running < $jobs && [llength $waiting]} {
      set waiting [lassign $waiting step]
      lassign $step mode folder settings
      set label [string range $folder [string length $::out]+1 end]
      file mkdir $folder
      set channel [open $folder/settings.tsv w]
      dict for {name value} [dict merge $::settings $settings] {
        puts $channel "$name\t$value"
      }
      close $channel
      foreach name [array names ::env ROUND_*] {
        unset ::env($name)
      }
      array set ::env [dict merge $::settings $settings]
      set pipe [open |[list [info nameofexecutable] $::flow/round.tcl $mode $folder 2>@1] r]
      foreach name [array names ::env ROUND_*] {
        unset ::env($name)
      }
      fconfigure $pipe -blocking 0 -buffering line
      fileevent $pipe readable [list relay $pipe $label]
      incr running
    }
    vwait running
  }
  if {[llength $failures]} {
    stop [join $failures "\n"] 1
  }
}

proc relay {pipe label} {
  global running failures
  while {[gets $pipe line] >= 0} {
    puts "$label: $line"
  }
  if {[eof $pipe]} {
    fconfigure $pipe -blocking 1
    if {[catch {close $pipe} message]} {
      lappend failures "$label: the step failed (see its round.log)"
    }
    incr running -1
  }
}

proc needs {path step} {
  if {![file exists $path]} {
    stop "$path is missing: run doily-flow $step first" 1
  }
}

proc read_rows {path} {
  set channel [open $path r]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return [lmap line [lrange $lines 1 end] { split $line \t }]
}

# command line
if {$argv eq "--version"} {
  if {[catch {exec $engine --version} text] || ![regexp {^doily (\S+)$} [string trim $text] - version]} {
    stop "the engine $engine gives no version" 1
  }
  puts "doily-flow $version"
  exit 0
}
set command [lindex $argv 0]
set commands {check start noise baseline run replay summary}
if {$command ni $commands || [llength $argv] < 2} {
  stop $usage 1
}
set configuration [lindex $argv 1]
set out ""
set with_baseline 1
set rest [lrange $argv 2 end]
while {[llength $rest]} {
  set rest [lassign $rest option]
  switch -- $option {
    --out {
      set rest [lassign $rest out]
      if {$out eq ""} {
        stop "--out needs a folder" 1
      }
      set out [file normalize $out]
    }
    --no-baseline {
      set with_baseline 0
    }
    default {
      stop "unknown option $option\n$usage" 1
    }
  }
}
if {$command ne "check" && $out eq ""} {
  stop "$command needs --out DIR\n$usage" 1
}
if {$command eq "check" && $out ne ""} {
  stop "check writes nothing and takes no --out" 1
}

lassign [validate $configuration] config errors
if {[llength $errors]} {
  foreach error $errors {
    puts stderr "doily-flow: $error"
  }
  puts stderr "doily-flow: [llength $errors] [expr {[llength $errors] == 1 ? "check" : "checks"}] failed, nothing was run"
  exit 2
}
set settings [round_settings $config]
if {$command eq "check"} {
  dict for {name value} $settings {
    puts "$name\t$value"
  }
  puts "doily-flow: [dict get $config path] passes every check (block [dict get $config block])"
  exit 0
}

# the signoff file's paths are read from its root, so every step runs there
cd [dict get $config signoff_root]
set start_from [dict create ROUND_START_FROM $out/start]

switch $command {
  start {
    run_steps 1 [list [list start $out/start {}]]
  }

  noise {
    needs $out/start/summary.tsv start
    set parts {}
    set steps {}
    set first 0
    foreach threads [dict get $config noise_threads] {
      set part $out/noise/part$threads
      file delete $part/summary.tsv
      lappend parts $part
      lappend steps [list noise $part [dict merge $start_from [dict create ROUND_NOISE_THREADS $threads \
        ROUND_NOISE_FIRST $first ROUND_NOISE_PART 1]]]
      incr first
    }
    file delete $out/noise/summary.tsv
    run_steps [dict get $config noise_jobs] $steps
    run_steps 1 [list [list collect-noise $out/noise [dict create ROUND_PARTS $parts]]]
  }

  baseline {
    needs $out/start/summary.tsv start
    needs $out/noise/summary.tsv noise
    set band [dict create ROUND_BAND $out/noise/summary.tsv]
    set pitches [dict get $config pitches]
    file delete -force $out/baseline/summary.tsv $out/baseline/search
    set applied {}
    set parts {}
    set steps {}
    foreach pitch $pitches {
      file delete $out/baseline/applied-$pitch/summary.tsv $out/baseline/pitch$pitch/summary.tsv
      lappend applied $out/baseline/applied-$pitch
      lappend parts $out/baseline/pitch$pitch
      lappend steps [list baseline-applied $out/baseline/applied-$pitch [dict merge $start_from \
        [dict create ROUND_PITCHES $pitch]]]
    }
    run_steps [dict get $config baseline_jobs] $steps

    # the search names the pitches to reroute next, a batch at a time, until its stop rule holds
    set search [dict create ROUND_APPLIED $applied ROUND_PARTS $parts]
    set last ""
    while 1 {
      run_steps 1 [list [list baseline-search $out/baseline/search $search]]
      set channel [open $out/baseline/search/next.txt r]
      set next [string trim [read $channel]]
      close $channel
      if {$next eq ""} {
        break
      }
      if {$next eq $last} {
        stop "baseline search: the reroutes of $next um left no summary" 1
      }
      set last $next
      set steps {}
      foreach pitch $next {
        lappend steps [list baseline $out/baseline/pitch$pitch [dict merge $start_from $band \
          [dict create ROUND_PITCHES $pitch]]]
      }
      run_steps [dict get $config baseline_jobs] $steps
    }
    run_steps 1 [list [list collect $out/baseline $search]]
  }

  run {
    needs $out/start/summary.tsv start
    needs $out/noise/summary.tsv noise
    set run [dict merge $start_from [dict create ROUND_BAND $out/noise/summary.tsv]]
    if {$with_baseline} {
      needs $out/baseline/summary.tsv baseline
      dict set run ROUND_BASELINE $out/baseline/summary.tsv
    }

    # a list made on another database is replayed on the start first, and the run starts from its kept rows
    if {[dict exists $config replay_list]} {
      file delete $out/replay-list/summary.tsv
      run_steps 1 [list [list replay-list $out/replay-list $start_from]]
      dict set run ROUND_INITIAL $out/replay-list/changes.tsv
    }
    run_steps 1 [list [list run $out/run $run]]
  }

  replay {
    needs $out/start/summary.tsv start
    needs $out/run/summary.tsv run
    run_steps 1 [list [list replay $out/replay [dict merge $start_from [dict create ROUND_RUN $out/run]]]]
  }

  summary {
    needs $out/start/summary.tsv start
    set steps [dict create]
    foreach step {start noise baseline run replay} {
      if {[file exists $out/$step/summary.tsv]} {
        dict set steps $step [read_rows $out/$step/summary.tsv]
      }
    }

    # the start's figures beside the baseline's and the handed-back result's, where they give them
    set result ""
    if {[dict exists $steps run]} {
      foreach row [dict get $steps run] {
        if {[lindex $row 0] eq "result" && [lindex $row 1] eq "handback"} {
          set result [lindex $row 3]
        }
      }
    }
    set values [dict create]
    foreach {step stage} [list run $result/result baseline baseline] {
      if {![dict exists $steps $step]} {
        continue
      }
      foreach row [dict get $steps $step] {
        lassign $row row_stage figure where value
        if {$row_stage eq $stage} {
          dict set values $step [list $figure $where] $value
        }
      }
    }
    set lines [list "# [dict get $config block]: [dict get $config path]" "" \
      "| figure | where | start | baseline | result |" "| --- | --- | --- | --- | --- |"]
    foreach row [dict get $steps start] {
      lassign $row stage figure where value
      if {$stage ne "start" || [string match time_* $figure]} {
        continue
      }
      set cells [list $figure $where $value]
      foreach step {baseline run} {
        lappend cells [expr {[dict exists $values $step [list $figure $where]] ? \
          [dict get $values $step [list $figure $where]] : "-"}]
      }
      lappend lines "| [join $cells { | }] |"
    }
    lappend lines ""
    foreach {step stage} {noise band baseline baseline run result replay replay} {
      if {![dict exists $steps $step]} {
        lappend lines "$step: not run"
        continue
      }
      foreach row [dict get $steps $step] {
        lassign $row row_stage figure where value
        if {$row_stage eq $stage && ![regexp {_sha256$|^drop_(analysis|engine)} $figure]} {
          lappend lines "$step: $figure [expr {$where eq "-" ? "" : "$where "}]$value"
        }
      }
    }
    set channel [open $out/summary.md.tmp w]
    puts $channel [join $lines \n]
    close $channel
    file rename -force $out/summary.md.tmp $out/summary.md
    puts [join $lines \n]
  }
}
