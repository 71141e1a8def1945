set here [file dirname [file normalize [info script]]]
set root [file normalize $here/../..]
if {[llength $argv] < 1 || [llength $argv] > 3} {
  puts "usage: tclsh tests/flow/driver_tests.tcl WORK \[DRIVER \[CASES\]\], with DOILY_ENGINE set for a checkout's\
    driver and CASES a pattern of the bad configurations to try"
  exit 1
}
set work [file normalize [lindex $argv 0]]
set driver [file normalize [expr {[llength $argv] >= 2 ? [lindex $argv 1] : "$root/bin/doily-flow"}]]
set cases [expr {[llength $argv] == 3 ? [lindex $argv 2] : "*"}]
file delete -force $work
file mkdir $work
set passed 0
set failed 0

proc check {name condition message} {
  set held [expr {![catch {uplevel 1 [list expr $condition]} result] && $result}]
  if {$held} {
    incr ::passed
    puts "pass $name"
    return
  }
  if {[catch {uplevel 1 [list subst $message]} text]} {
    set text "$message ($text)"
  }
  incr ::failed
  puts "FAIL $name: [string map {\n " | "} $text]"
}

proc write_file {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  return $path
}

# the driver's exit status and its whole output
proc driver {args} {
  set status 0
  if {[catch {exec $::driver {*}$args 2>@1} text options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
  }
  return [list $status $text]
}

# the reduced block as it lies in the checkout's build folder, with the kit read in place
set platform [expr {[info exists env(PLATFORM_DIR)] ? $env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set results $root/build/orfs/reduced/results/asap7/image_pipeline_reduced/base
set vcd $root/build/workload/reduced/workload.vcd
foreach path [list $results/6_final.odb $results/4_cts.odb $results/6_final.sdc $vcd] {
  if {![file exists $path]} {
    puts "driver tests: $path is missing, so the database checks cannot run (make start-reduced workload-reduced)"
    exit 1
  }
}
set libraries [dict create slow SS typical TT fast FF]
set base [dict create \
  database $results/6_final.odb \
  constraints $results/6_final.sdc \
  vcd $vcd \
  scope workload_top/bench/dut \
  signoff $root/signoff/image_pipeline_reduced.toml \
  signoff_root $root \
  rc_script $platform/setRC.tcl \
  supply_nets {VDD VSS} \
  strap_layers {M5 M6 M7} \
  signal_layers M2-M7 \
  clock_layers M4-M7 \
  typical_only fakeram7_64x21 \
  threads 4]
dict for {corner code} $libraries {
  dict set base liberty_$corner [list "$platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${code}_nldm_2\[0-2\]*.lib*" \
    $platform/lib/NLDM/fakeram7_64x21.lib]
  dict set base extraction_$corner $platform/rcx_patterns.rules
}

# a configuration from the base with keys replaced (a value of - leaves the key out) and lines added
proc configuration {name changes {extra {}}} {
  set settings [dict merge $::base $changes]
  set lines [list "# $name"]
  dict for {key value} $settings {
    if {$value ne "-"} {
      lappend lines "$key $value"
    }
  }
  lappend lines {*}$extra
  return [write_file $::work/$name/config [join $lines \n]\n]
}

# a bad configuration must fail the check with its message, and the start with the same message and no run folder
proc refused {name pattern changes {extra {}}} {
  if {![string match $::cases $name]} {
    return
  }
  set path [configuration $name $changes $extra]
  lassign [driver check $path] status text
  check $name/check {$status == 2 && [regexp -- $pattern $text]} \
    "exit $status, expected 2 and a line matching '$pattern': $text"
  if {$status != 2} {
    return
  }
  lassign [driver start $path --out $::work/$name/run] status text
  check $name/start {$status == 2 && [regexp -- $pattern $text] && ![file exists $::work/$name/run]} \
    "exit $status, run folder [expr {[file exists $::work/$name/run] ? "written" : "absent"}]: $text"
}

# the good configuration passes and gives the rounds' settings
set good [configuration good {}]
lassign [driver check $good] status text
check good/check {$status == 0 && [regexp {passes every check} $text]} "exit $status: $text"
check good/plan_args {[regexp -line {^ROUND_PLAN_ARGS\t--rules \S+asap7.tsv --setup-margin 0.0134 --hold-margin 0.0061 --layers M5,M6,M7$} $text]} \
  "no plan options with the strap layers: $text"
check good/liberty_glob {[regexp -line {^ROUND_LIBS_FAST\t(\S+ ){15}\S+fakeram7_64x21.lib$} $text]} \
  "the fast corner's patterns do not give 15 cell libraries and the macro: $text"
check good/pitches {[regexp -line {^ROUND_PITCHES\t2.7 1.35 0.675 0.3375 0.16875 0.064$} $text]} "pitches: $text"
check good/nothing_written {[glob -nocomplain -directory $work/good *] eq [list $work/good/config]} \
  "check wrote [glob -nocomplain -directory $work/good *]"

lassign [driver --version] status text
check version {$status == 0 && [regexp {^doily-flow \d+\.\d+$} $text]} "exit $status: $text"
lassign [driver start $good] status text
check no_out {$status == 1 && [regexp {start needs --out DIR} $text]} "exit $status: $text"
lassign [driver check $work/none.cfg] status text
check no_configuration {$status == 2 && [regexp {cannot read the configuration \S+/none.cfg} $text]} "exit $status: $text"
lassign [driver] status text
check no_command {$status == 1 && [regexp {usage: doily-flow} $text]} "exit $status: $text"

# the configuration's own form
refused unknown_key {unknown key colour} {} {"colour blue"}
refused repeated_key {key threads is given again \(first on line \d+\)} {} {"threads 2"}
refused missing_key {required key constraints is not given} {constraints -}
refused not_a_list {is not a key and a Tcl list of values} {} [list "route_options \{-verbose"]
refused bad_count {threads: 0 is not a whole number of at least 1} {threads 0}
refused two_values {database takes one value, not 2} [list database "$results/6_final.odb $results/4_cts.odb"]
refused power_report {the export takes the currents' activity from a VCD only} [list power_report $results/6_final.sdc]

# files
refused missing_file {database: no readable file \S+/missing.odb} [list database $results/missing.odb]
refused missing_liberty_file {liberty_slow: no readable file \S+/missing.lib} \
  [list liberty_slow [list $platform/lib/NLDM/missing.lib]]
refused missing_pattern {liberty_typical: no file matches \S+_XX_nldm_\*} \
  [list liberty_typical [list "$platform/lib/NLDM/asap7sc7p5t_*_XX_nldm_*.lib*"]]
refused missing_scope {scope: the VCD \S+ has no scope workload_top/bench/nothing} {scope workload_top/bench/nothing}
set no_odb [write_file $work/no_odb.toml "design = \"x.json\"\n\[files\]\ngds = \"x.gds\"\n"]
refused signoff_without_odb {gives no odb under \[files\]} [list signoff $no_odb]

# corners
refused corner_without_liberty {no Liberty is given for the fast corner \(key liberty_fast\)} {liberty_fast -}
refused corner_without_cells {liberty_slow: the Liberty of the slow corner has no cell for \d+ masters of the database} \
  [list liberty_slow [list $platform/lib/NLDM/fakeram7_64x21.lib]]
refused corner_missing_flavour {liberty_fast: the Liberty of the fast corner has no cell for \d+ masters of the database: \S+_ASAP7_75t_SL} \
  [list liberty_fast [list "$platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT}_FF_nldm_2\[0-2\]*.lib*" $platform/lib/NLDM/fakeram7_64x21.lib]]
refused duplicate_cell {liberty_fast: cell \S+ of \S+_250407.lib.gz is also in \S+_211120.lib.gz} \
  [list liberty_fast [list "$platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_FF_nldm_2*.lib*" $platform/lib/NLDM/fakeram7_64x21.lib]]

# what the database must hold
refused missing_net {supply_nets: the database has no net VDDX} {supply_nets {VDD VSS VDDX}}
refused unnamed_supply {supply_nets: the database's supply net VSS is not named} {supply_nets VDD}
refused strap_layer {strap_layers: V6 is not a routing layer of the database} {strap_layers {M5 M6 V6}}
refused export_layer {export_layers: M12 is not a routing layer of the database} {export_layers {M1 M2 M12}}
refused signal_layer {signal_layers: M12 is not a routing layer of the database} {signal_layers M2-M12}
refused typical_only {typical_only: no instance of the database is a fakeram7_256x32} {typical_only fakeram7_256x32}
refused not_routed {database: \S+/4_cts.odb holds no signal wiring, so it is not routed} [list database $results/4_cts.odb]
refused not_a_database {database: openroad could not read} [list database $results/6_final.sdc]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
