set here [file dirname [file normalize [info script]]]
set flow [file normalize $here/../../flow]
set work [file normalize [lindex $argv 0]]
set doily [file normalize [lindex $argv 1]]
file delete -force $work
file mkdir $work
set passed 0
set failed 0

# a check whose condition or message cannot be evaluated fails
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
  if {![string is boolean -strict $result]} {
    append text " (the condition gave: $result)"
  }
  incr ::failed
  puts "FAIL $name: [string map {\n " | "} $text]"
}

proc write_file {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  fconfigure $channel -translation lf
  puts -nonewline $channel $text
  close $channel
  return $path
}

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc lines {path} {
  return [lsearch -all -inline -not [split [string trimright [read_file $path] \n] \n] {}]
}

proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

proc executable {path text} {
  write_file $path $text
  file attributes $path -permissions 0755
  return $path
}

source [file normalize $here/../../engine/tests/exports.tcl]

# held critical nets

# an export with four signal nets and a clock net; VDD and ghost are names that it does not hold
set export $work/critical/export
testexport::l_grid critical_block
foreach net {n1 n2 n3 n4} {
  testexport::signal_net $net 0.5 0.5
}
testexport::signal_net clk 0.5 0.5 1
testexport::signal_wire n1 M7 {40000 8000 40128 30000}
testexport::write $export

# an engine stand-in that writes one strap group a plan and notes the critical list of each call
set fake_engine [executable $work/critical/fake_doily {#!/usr/bin/env tclsh
set options [dict create]
foreach {name value} [lrange $argv 1 end] {
  dict set options $name $value
}
set critical none
if {[dict exists $options --critical]} {
  set channel [open [dict get $options --critical] r]
  set critical [read $channel]
  close $channel
}
set channel [open $env(FAKE_ENGINE_LOG) a]
puts $channel [list $critical]
close $channel
set out [dict get $options --out]
file mkdir $out
set row "strap\t1\t1\tVDD\tM7\t20000\t8000\t20128\t30000\tload0\t0.1"
set digest [lindex [exec sha256sum << "$row\n"] 0]
set channel [open $out/changes.tsv w]
puts $channel "doily-changes\t1\tdbu\t4000\ntool\tdoily\t1.0\nblock\tcritical_block\n$row\nend\t1\t$digest"
close $channel
}]

set start_dir $work/critical/start
write_file $start_dir/slow.spef "*SPEF \"IEEE 1481-1998\"\n*C_UNIT 1 FF\n*D_NET n1 1.0\n*END\n*D_NET n2 1.0\n*END\n"
write_file $start_dir/start.odb "start\n"
foreach corner {slow fast} {
  write_file $start_dir/timing_$corner.electrical "kind\tpin\tnet\tvalue\tlimit\tstatus\n"
}
set start [dict create dir $start_dir db $start_dir/start.odb setup_wns {slow 0.05 fast 0.2}]
foreach name {ROUND_SDC ROUND_GRID ROUND_LIBS_SLOW ROUND_LIBS_FAST ROUND_RCX_SLOW ROUND_RCX_TYPICAL ROUND_RCX_FAST} {
  set env($name) $work/critical/unused
}
set env(ROUND_SLOTS) 0
set env(ROUND_THREADS) 1
set env(ROUND_PLAN_ARGS) ""

# round.tcl's procs up to its mode switch, in an interpreter of their own, with the tool sessions answered
# from a script of failing-path nets and banned groups, keyed by pass and corner
proc round_procs {name scenario} {
  set out $::work/critical/$name
  file mkdir $out
  set text [read_file $::flow/round.tcl]
  set child [interp create]
  $child eval [list set argv [list start $out]]
  $child eval [list info script $::flow/round.tcl]
  $child eval [string range $text 0 [string first "\nswitch \$mode" $text]]
  $child eval [list set scenario $scenario]
  $child eval [list set start_spef $::start_dir/slow.spef]
  $child eval {
    proc note {text} {
      set channel [open $::out/round.log a]
      puts $channel $text
      close $channel
    }

    proc session {stage step script settings {threads 1}} {
      switch $script {
        apply.tcl {
          write_lines [dict get $settings ROUND_OUTPUT] {applied}
          write_lines [dict get $settings ROUND_MARKED] {}
        }
        extract.tcl {
          file copy -force $::start_spef [dict get $settings ROUND_SPEF]
        }
        price.tcl {
          set key "[file tail [file dirname $stage]] [file tail $stage] [string range $step 6 end]"
          set critical {}
          set banned {}
          if {[dict exists $::scenario $key]} {
            lassign [dict get $::scenario $key] critical banned
          }
          set start_electrical [dict get $settings ROUND_START_ELECTRICAL]
          if {[lindex [read_lines $start_electrical] 0] ne "kind\tpin\tnet\tvalue\tlimit\tstatus"} {
            error "$start_electrical is no electrical file of the timer"
          }

          # a scenario entry is one failing path with no clock net and no pin over a limit
          set base [dict get $settings ROUND_OUT]
          write_lines $base.critical $critical
          write_lines $base.banned [lmap group $banned { string cat "banned\t" $group }]
          write_lines $base.unreached {}
          write_lines $base.clocks {}
          write_lines $base.electrical [list "kind\tpin\tnet\tstart\tvalue\tlimit\tgroups"]
          write_lines $base.tsv [list "priced_wns\t0.05" "failing_paths\t[expr {[llength $critical] > 0}]" \
            "unreached_nets\t0" "dropped_groups\t[llength $banned]" "electrical_failing\t0"]
        }
        default {
          error "no stand-in for $script"
        }
      }
    }
  }
  $child eval [list index_shapes $::export]
  return $child
}

# the critical list of each plan, in order; none for a plan without --critical
proc plans {name} {
  set path $::work/critical/$name.plans
  if {![file exists $path]} {
    return {}
  }
  return [read_file $path]
}

proc list_nets {text} {
  set nets {}
  foreach line [split [string trim $text] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "critical"} {
      lappend nets [lindex $fields 1]
    }
  }
  return [lsort $nets]
}

# every line is a critical record of one signal net of the export, after an optional header
proc list_format_errors {text} {
  set signal {}
  foreach line [lines $::export/nets] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "net"} {
      lappend signal [lindex $fields 1]
    }
  }
  set errors {}
  set number 0
  foreach line [split [string trimright $text \n] \n] {
    incr number
    if {$number == 1 && [regexp {^doily-critical\t1\tdbu\t[0-9]+$} $line]} {
      continue
    }
    if {![regexp {^critical\t([^\t ]+)$} $line - net] || $net ni $signal} {
      lappend errors "line $number '$line'"
    }
  }
  return $errors
}

proc figures_of {name figure} {
  set values {}
  foreach line [lrange [lines $::work/critical/$name/progress.tsv] 1 end] {
    lassign [split $line \t] stage found where value
    if {$found eq $figure} {
      lappend values $value
    }
  }
  return $values
}

proc price_run {name scenario rounds} {
  set ::env(FAKE_ENGINE_LOG) $::work/critical/$name.plans
  set ::env(ROUND_ENGINE) $::fake_engine
  set child [round_procs $name $scenario]
  set outcome ok
  foreach round $rounds {
    if {[catch {$child eval [list plan_and_price $::work/critical/$name/$round $::start $::export]} message]} {
      set outcome "error: $message"
      break
    }
  }
  interp delete $child
  return $outcome
}

# three passes, then a second round. The first pass names a supply net among its failing-path nets, and
# the second a name of no net at all
set scenario {
  {round1 price1 slow} {{n1 n2 VDD} {1}}
  {round1 price1 fast} {{n3} {}}
  {round1 price2 slow} {{n4 ghost} {1}}
}
set outcome [price_run accumulate $scenario {round1 round2}]
set plans [plans accumulate]
check critical.runs {$outcome eq "ok" && [llength $plans] == 4} \
  {two rounds of three and one plans gave $outcome after [llength $plans] plans}
check critical.first_plan_free {[lindex $plans 0] eq "none"} \
  {the first plan was given a critical list before any pricing ([lindex $plans 0])}
check critical.second_plan {[list_nets [lindex $plans 1]] eq {n1 n2 n3}} \
  {the plan after the first pass held [list_nets [lindex $plans 1]], not the failing-path nets n1 n2 n3 of both corners}
check critical.accumulates {[list_nets [lindex $plans 2]] eq {n1 n2 n3 n4}} \
  {the plan after the second pass held [list_nets [lindex $plans 2]], not n1 to n4 of both passes}
check critical.next_round {[list_nets [lindex $plans 3]] eq {n1 n2 n3 n4}} \
  {the first plan of the next round held [list_nets [lindex $plans 3]], not n1 to n4}
set errors {}
foreach text [lrange $plans 1 end] {
  lappend errors {*}[list_format_errors $text]
}
check critical.format {![llength $errors]} {critical lists break the format: [join $errors {, }]}
set unknown [figures_of accumulate critical_unknown]
check critical.unknown_counted {$unknown eq {1 1 0 0}} \
  {critical_unknown of the four passes is '$unknown', not 1, 1, 0 and 0}

# the written list goes to the engine itself, which refuses any name that is not a signal net of the export
set env(ROUND_ENGINE) $doily
set child [round_procs engine {}]
set accepted [expr {![catch {
  $child eval [list hold_critical $work/critical/engine/round1/price1 1 $export {n2 VDD ghost n4}]
  file mkdir $work/critical/engine/round1/price2
  $child eval [list plan $work/critical/engine/round1/price2 $export]
} message]}]
interp delete $child
check critical.engine_reads_list {$accepted} {the engine did not take the list that the flow wrote: $message}

# failing paths that name no net of the export stop the round; at one corner alone they do not
set scenario {
  {round1 price1 slow} {{n1} {1}}
  {round1 price2 slow} {{VDD ghost} {1}}
  {round1 price2 fast} {{ghost2} {}}
}
set outcome [price_run unknown_only $scenario {round1}]
set plans [plans unknown_only]
check critical.all_unknown_stops {[string match error* $outcome] && [llength $plans] == 2} \
  {a pass whose failing paths name only VDD, ghost and ghost2 gave '$outcome' after [llength $plans] plans}

set scenario {
  {round1 price1 slow} {{ghost} {1}}
  {round1 price1 fast} {{n2} {}}
}
set outcome [price_run one_corner $scenario {round1}]
set plans [plans one_corner]
check critical.known_at_other_corner {$outcome eq "ok" && [list_nets [lindex $plans 1]] eq {n2}} \
  {unknown names at one corner and n2 at the other gave '$outcome' and a list of [list_nets [lindex $plans 1]]}

set outcome [price_run clean {} {round1}]
check critical.no_failing_path {$outcome eq "ok" && [llength [plans clean]] == 1 && [lindex [plans clean] 0] eq "none"} \
  {a pass with no failing path gave '$outcome' with plans [plans clean]}

# release summary

# a release run in small: each figure has a value of its own, so that a row shows where it came from. Times
# are in ns and drops in mV, as the rounds write them
set release_rows {
  start-full {
    {start drop_analysis VDD 51.686} {start drop_analysis VSS 81.340} {start drop_engine VDD 51.702}
    {start setup_wns slow 0.081472} {start setup_wns fast 0.462448} {start hold_wns slow 0.049115}
    {start hold_wns fast 0.015230}
  }
  noise-full {
    {band setup_wns slow 0.0000014} {band setup_wns fast 0.000030}
  }
  baseline-full {
    {pitch2.7 owner_pass_first - 1} {pitch2.7 owner_pass - 1} {pitch2.7 drop_analysis VDD 40.911}
    {pitch2.7 drop_analysis VSS 46.522} {pitch1.35 owner_pass_first - 0} {pitch1.35 owner_pass - 1}
    {pitch1.35 drop_analysis VDD 33.104} {pitch1.35 drop_analysis VSS 38.207} {pitch0.675 owner_pass_first - 0}
    {pitch0.675 owner_pass - 0} {pitch0.675 drop_analysis VDD 26.013} {pitch0.675 drop_analysis VSS 30.806}
    {baseline pitch - 1.35} {baseline drop_analysis VDD 33.104} {baseline drop_analysis VSS 38.207}
    {pitch2.7/result drop_analysis VDD 40.911} {pitch1.35/result setup_wns slow 0.071}
    {pitch1.35/repair setup_wns slow 0.072}
  }
  run-full {
    {round1/result drop_analysis VDD 45.125} {round1/result drop_analysis VSS 70.031}
    {round1/result setup_wns slow 0.070012} {round1/result setup_wns fast 0.450011}
    {round1/result hold_wns slow 0.049001} {round1/result hold_wns fast 0.015001} {round1/result router_violations - 7}
    {round1 accepted - 0} {round2/result drop_analysis VDD 39.402} {round2/result drop_analysis VSS 63.017}
    {round2/result setup_wns slow 0.081469} {round2/result setup_wns fast 0.462256}
    {round2/result hold_wns slow 0.049150} {round2/result hold_wns fast 0.015220}
    {round2/result router_violations - 0} {round2 accepted - 1} {result handback - round2}
    {result drop_cut_pct VDD 23.767} {result drop_cut_pct VSS 22.526}
  }
  replay-full {
    {replay same_def - 1} {replay replayed_def_sha256 - 0123abcd} {replay run_def_sha256 - 0123abcd}
  }
}

# signoff reports, each with its checks and the ir check's drop items
set release_reports {
  signoff-start-full {timing pass drc pass ir {pass {{drop/VDD 51.7 mV} {drop/VSS 81.4 mV}}}}
  signoff-baseline-full/pitch1.35 {timing fail drc pass ir {pass {{drop/VDD 33.2 mV} {drop/VSS 38.3 mV}}}}
  signoff-result-full {timing pass drc n/a ir {pass {{drop/VDD 39.5 mV} {drop/VSS 63.1 mV}}}}
}

proc json_text {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc write_report {path checks} {
  set entries {}
  dict for {name entry} $checks {
    lassign $entry status items
    set item_texts [lmap item $items {
      set item_name [lindex $item 0]
      set text [lrange $item 1 end]
      string cat "{\"name\": [json_text $item_name], \"status\": \"pass\", \"text\": [json_text $text]}"
    }]
    lappend entries "[json_text $name]: {\"status\": [json_text $status], \"items\": \[[join $item_texts {, }]\]}"
  }
  write_file $path "{\"verdict\": \"PARTIAL\", \"checks\": {[join $entries {, }]}}\n"
}

# the figures that the README of the run in small gives, each equal to the run's at the places given
set release_readme {
  {start drop VDD (mV)} 51.686
  {start drop VSS (mV)} 81.34
  {start setup WNS slow (ps)} 81.472
  {noise band setup WNS slow (ps)} 0.0014
  {pitch 2.7 um: owner's verdict, drop VDD / VSS (mV)} {pass, 40.911 / 46.522}
  {baseline pitch (um)} 1.35
  {handed back} round2
  {result drop VDD (mV)} 39.40
  {result cut VSS (%)} 22.526
  {result router violations} 0
  {replay: copy's DEF equals the run's} yes
}

proc readme_text {figures {heading {`make release-full`}}} {
  set text "# block\n\nThe figures of its release:\n\n| figure | $heading |\n|---|---|\n"
  foreach {label figure} $figures {
    append text "| $label | $figure |\n"
  }
  return "$text\nAfter the table.\n"
}

proc git_in {repo args} {
  return [exec -ignorestderr git -C $repo -c user.name=release-test -c user.email=release-test@localhost \
    -c init.defaultBranch=main {*}$args]
}

# the steps of the run in small, each with its record, its report, the records it read and its files: the
# stock flow reads the block's file, the round steps the code as well, and the planning steps the rules
proc steps_in_small {build} {
  set rounds $build/rounds
  return [list \
    start-full $build/orfs/digest.tsv $build/orfs/6_final.odb {} {block.txt} \
    signoff-start-full $build/signoff-start-full/digest.tsv $build/signoff-start-full/report.json \
      [list $build/orfs/digest.tsv] {block.txt} \
    workload-full $build/workload/digest.tsv $build/workload/workload.vcd [list $build/orfs/digest.tsv] {block.txt} \
    start-measure-full $rounds/start-full/digest.tsv $rounds/start-full/summary.tsv \
      [list $build/orfs/digest.tsv $build/workload/digest.tsv] {block.txt code.txt} \
    noise-full $rounds/noise-full/digest.tsv $rounds/noise-full/summary.tsv [list $rounds/start-full/digest.tsv] \
      {block.txt code.txt rules.tsv} \
    baseline-full $rounds/baseline-full/digest.tsv $rounds/baseline-full/summary.tsv \
      [list $rounds/start-full/digest.tsv $rounds/noise-full/digest.tsv] {block.txt code.txt rules.tsv} \
    run-full $rounds/run-full/digest.tsv $rounds/run-full/summary.tsv \
      [list $rounds/start-full/digest.tsv $rounds/noise-full/digest.tsv $rounds/baseline-full/digest.tsv] \
      {block.txt code.txt rules.tsv} \
    replay-full $rounds/replay-full/digest.tsv $rounds/replay-full/summary.tsv \
      [list $rounds/start-full/digest.tsv $rounds/run-full/digest.tsv] {block.txt code.txt} \
    signoff-result-full $build/signoff-result-full/digest.tsv $build/signoff-result-full/report.json \
      [list $rounds/run-full/digest.tsv] {block.txt code.txt} \
    signoff-baseline-full-1.35 $build/signoff-baseline-full/pitch1.35/digest.tsv \
      $build/signoff-baseline-full/pitch1.35/report.json [list $rounds/baseline-full/digest.tsv] {block.txt code.txt}]
}

proc record_step {repo name record report after files} {
  foreach path [concat [list $report] $after] {
    if {![file exists $path]} {
      return
    }
  }
  set here [pwd]
  cd $repo
  set options [concat {*}[lmap path $after { list --after $path }]]
  set failed [catch {exec python3 $::flow/step_digest.py record $record --step $name --report $report {*}$options \
    {*}$files} message]
  cd $here
  if {$failed} {
    error "recording $name failed: $message"
  }
}

# a checkout whose files the steps read, committed, with build/ inside it
proc checkout_in_small {repo readme} {
  write_file $repo/block.txt "block sources\n"
  write_file $repo/code.txt "engine and flow\n"
  write_file $repo/rules.tsv "rule\tM5\t0.024\n"
  write_file $repo/other.txt "first\n"
  write_file $repo/README.md $readme
  write_file $repo/.gitignore "build\n"
  git_in $repo init -q
  git_in $repo add -A
  git_in $repo commit -q -m inputs
}

# every step's report as a stand-in, recorded; the cases copy this checkout where they change nothing that
# the records hold
proc recorded_in_small {repo early unrecorded} {
  set build $repo/build
  set steps [steps_in_small $build]
  foreach {step record report after files} $steps {
    if {![file exists $report]} {
      write_file $report "stand-in\n"
    }
  }
  foreach pass {early late} {
    foreach {step record report after files} $steps {
      if {$step ni $unrecorded && (($pass eq "early") == ($step in $early))} {
        record_step $repo $step $record $report $after $files
      }
    }
    if {$pass eq "early" && [llength $early]} {
      write_file $repo/other.txt "second\n"
      git_in $repo commit -q -a -m other
    }
  }
  foreach {step record report after files} $steps {
    file delete $report
  }
}

set summary_template $work/summary/template/checkout
checkout_in_small $summary_template [readme_text $release_readme]
recorded_in_small $summary_template {} {}

# runs the summary script on the run in small after an edit of its rows, reports, README and records, in a
# checkout of its own whose files the steps read. The steps named in early are recorded at a first commit,
# the others at a second one that changes no file they read. Returns the exit status, whether a table was
# written, and the table as label, this run's figure, the README's and whether they agree
proc release_summary {name {edit {}}} {
  set rows $::release_rows
  set reports $::release_reports
  set readme [readme_text $::release_readme]
  set extra {}
  set headless {}
  set early {}
  set unrecorded {}
  set before_records {}
  set after_records {}
  set readme_path {}
  eval $edit
  set case $::work/summary/$name
  file delete -force $case
  set repo $case/checkout
  set build $repo/build
  if {![llength $early] && ![llength $unrecorded] && $before_records eq ""} {
    file mkdir $case
    file copy $::summary_template $repo
    write_file $repo/README.md $readme
  } else {
    checkout_in_small $repo $readme
    eval $before_records
    recorded_in_small $repo $early $unrecorded
  }

  dict for {folder folder_rows} $rows {
    if {$folder_rows eq "absent"} {
      continue
    }
    set text [expr {$folder in $headless ? "" : "stage\tfigure\twhere\tvalue\n"}]
    foreach row $folder_rows {
      append text [join $row \t] \n
    }
    if {[dict exists $extra $folder]} {
      append text [dict get $extra $folder]
    }
    write_file $build/rounds/$folder/summary.tsv $text
  }
  dict for {folder checks} $reports {
    if {$checks ne "absent"} {
      write_report $build/$folder/report.json $checks
    }
  }
  write_file $build/orfs/6_final.odb "start\n"
  write_file $build/workload/workload.vcd "trace\n"
  eval $after_records

  set records [lmap {step record report after files} [lrange [steps_in_small $build] 0 end-5] { set record }]
  if {$readme_path eq ""} {
    set readme_path $repo/README.md
  }
  set here [pwd]
  cd $repo
  set status 0
  if {[catch {exec python3 $::flow/release_summary.py full $build/rounds $build $readme_path {*}$records \
      2> $case/stderr.txt} output options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
  }
  cd $here
  set ran [expr {$status in {0 3}}]
  set table {}
  if {$ran} {
    foreach line [split $output \n] {
      set cells [lmap cell [lrange [split $line |] 1 end-1] { string trim $cell }]
      if {[llength $cells] == 4 && [lindex $cells 0] ni {figure ---}} {
        lappend table $cells
      }
    }
  }
  return [dict create status $status ran $ran table $table output $output repo $repo]
}

proc without {rows stage figure where} {
  return [lsearch -all -inline -not -exact $rows [lsearch -inline -glob $rows [list $stage $figure $where *]]]
}

# the rows whose labels hold every one of the words
proc rows_with {outcome args} {
  set found {}
  foreach row [dict get $outcome table] {
    set label [string tolower [lindex $row 0]]
    set all 1
    foreach word $args {
      if {![regexp "(^|\[^a-z0-9.\])[string tolower $word](\[^a-z0-9.\]|$)" $label]} {
        set all 0
      }
    }
    if {$all} {
      lappend found $row
    }
  }
  return $found
}

# the figure of the one row with these words, or missing
proc figure_with {outcome args} {
  set found [rows_with $outcome {*}$args]
  if {[llength $found] != 1} {
    return missing
  }
  return [lindex $found 0 1]
}

proc same_number {text value} {
  return [expr {[string is double -strict $text] && abs($text - $value) <= 1e-9 + 1e-6 * abs($value)}]
}

# a time in ns against a row's figure, read in the unit its label names
proc same_time {row ns} {
  if {![regexp {\((ps|ns)\)} [lindex $row 0] - unit]} {
    return 0
  }
  return [same_number [lindex $row 1] [expr {$unit eq "ps" ? $ns * 1000.0 : $ns}]]
}

set outcome [release_summary complete]
check summary.runs {[dict get $outcome status] == 0 && [llength [dict get $outcome table]] > 0} \
  {the summary of a complete run did not run or gave no table: [read_file $work/summary/complete/stderr.txt]}

set wrong {}
foreach {net value} {VDD 51.686 VSS 81.340} {
  if {![same_number [figure_with $outcome start drop $net] $value]} {
    lappend wrong "start $net [figure_with $outcome start drop $net]"
  }
}
check summary.start_drops {![llength $wrong]} {start drop rows are wrong: $wrong}

# every timing row is there once, in ns or ps as its label says
set times {
  {start setup slow} 0.081472 {start setup fast} 0.462448 {start hold slow} 0.049115 {start hold fast} 0.015230
  {band setup slow} 0.0000014 {band setup fast} 0.000030 {result setup slow} 0.081469
  {result setup fast} 0.462256 {result hold slow} 0.049150 {result hold fast} 0.015220
}
set missing {}
set wrong {}
foreach {words ns} $times {
  set found [rows_with $outcome {*}$words]
  if {[llength $found] != 1} {
    lappend missing $words
  } elseif {![same_time [lindex $found 0] $ns]} {
    lappend wrong "[lindex $found 0 0] gives [lindex $found 0 1] for $ns ns"
  }
}
check summary.timing_rows {![llength $missing]} {no single row for: [join $missing {, }]}
check summary.timing_units {![llength $wrong]} {[join $wrong {; }]}

set wrong {}
foreach {pitch verdict vdd vss} {0.675 fail 26.013 30.806 1.35 pass 33.104 38.207 2.7 pass 40.911 46.522} {
  set figure [figure_with $outcome pitch $pitch]
  if {![regexp "\\m$verdict\\M" $figure] || [string first $vdd $figure] < 0 || [string first $vss $figure] < 0} {
    lappend wrong "$pitch um: '$figure'"
  }
}
check summary.pitches {![llength $wrong]} \
  {pitch rows do not give the final verdict and both drops: [join $wrong {; }]}

set pitch [figure_with $outcome baseline pitch]
set vdd [figure_with $outcome baseline drop VDD]
set vss [figure_with $outcome baseline drop VSS]
check summary.baseline {[same_number $pitch 1.35] && [same_number $vdd 33.104] && [same_number $vss 38.207]} \
  {the chosen baseline reads pitch $pitch, VDD $vdd, VSS $vss}

set handback [figure_with $outcome handed back]
set drops [list [figure_with $outcome result drop VDD] [figure_with $outcome result drop VSS]]
set cuts [list [figure_with $outcome result cut VDD] [figure_with $outcome result cut VSS]]
set violations [figure_with $outcome result router violations]
check summary.result {$handback eq "round2" && [same_number [lindex $drops 0] 39.402] &&
  [same_number [lindex $drops 1] 63.017] && [same_number [lindex $cuts 0] 23.767] &&
  [same_number [lindex $cuts 1] 22.526] && [same_number $violations 0]} \
  {the result reads handback $handback, drops $drops, cuts $cuts, violations $violations}

set replay [rows_with $outcome replay]
check summary.replay {[llength $replay] == 1 && [lindex $replay 0 1] in {yes 1}} {the replay rows are $replay}
set differs [release_summary replay_differs {
  dict set rows replay-full {{replay same_def - 0} {replay replayed_def_sha256 - 0123abcd} {replay run_def_sha256 - 4567}}
}]
set replay [rows_with $differs replay]
check summary.replay_differs {[llength $replay] != 1 || [lindex $replay 0 1] ni {yes 1}} \
  {a replay whose DEF differs reads $replay}

set wrong {}
foreach {words failing drops} {{signoff start} none {51.7 81.4} {signoff baseline} timing {33.2 38.3}
                                {signoff result} none {39.5 63.1}} {
  set found [rows_with $outcome {*}$words]
  set text [join [lmap row $found { lindex $row 1 }] |]
  if {[llength $found] < 2 || ![regexp "\\m$failing\\M" $text] || [string first [lindex $drops 0] $text] < 0 ||
      [string first [lindex $drops 1] $text] < 0 || ($failing eq "none" && [regexp {\mtiming\M} $text])} {
    lappend wrong "$words: '$text'"
  }
}
check summary.signoff {![llength $wrong]} {signoff rows are wrong: [join $wrong {; }]}

# the README's column holds every figure of the README's table, on the row of the same label, and agrees
set wrong {}
foreach {label figure} $release_readme {
  set found [lsearch -inline -index 0 -exact [dict get $outcome table] $label]
  if {$found eq "" || [lindex $found 2] ne $figure || [lindex $found 3] ne "yes"} {
    lappend wrong "$label: '$found'"
  }
}
set others [lsearch -all -inline -not -index 2 -exact [dict get $outcome table] "not given"]
check summary.readme_column {![llength $wrong] && [llength $others] == [llength $release_readme] / 2} \
  {README figures not beside their rows, or rows given a figure that the README does not give: [join $wrong {; }]}

# inputs that must stop the summary with an error that names the input
proc stops {name edit names} {
  set outcome [release_summary $name $edit]
  set ::error_text [string map {\n " | "} [string trim [read_file $::work/summary/$name/stderr.txt]]]
  return [expr {![dict get $outcome ran] && [string first $names $::error_text] >= 0}]
}

foreach folder {start-full noise-full baseline-full run-full replay-full} {
  check summary.missing_$folder {[stops missing_$folder [list dict set rows $folder absent] $folder/summary.tsv]} \
    {without $folder/summary.tsv the summary did not stop naming it: $error_text}
}
foreach folder {signoff-start-full signoff-baseline-full/pitch1.35 signoff-result-full} {
  set label [string map {/ _} $folder]
  check summary.missing_$label {[stops missing_$label [list dict set reports $folder absent] $folder/report.json]} \
    {without $folder/report.json the summary did not stop naming it: $error_text}
}

foreach {label folder stage figure where} {
  start_drop start-full start drop_analysis VSS
  start_setup start-full start setup_wns fast
  band noise-full band setup_wns slow
  chosen_pitch baseline-full baseline pitch -
  pitch_verdict baseline-full pitch0.675 owner_pass -
  pitch_drop baseline-full pitch2.7 drop_analysis VSS
  baseline_drop baseline-full baseline drop_analysis VDD
  handback run-full result handback -
  result_drop run-full round2/result drop_analysis VDD
  result_cut run-full result drop_cut_pct VSS
  result_hold run-full round2/result hold_wns fast
  result_violations run-full round2/result router_violations -
  replay replay-full replay same_def -
} {
  set edit [list dict set rows $folder [without [dict get $release_rows $folder] $stage $figure $where]]
  check summary.missing_row_$label {[stops missing_row_$label $edit "$stage $figure"]} \
    {without the $stage $figure $where row of $folder the summary did not stop naming it: $error_text}
}

check summary.no_drop_item {[stops no_drop_item {
  dict set reports signoff-result-full {timing pass ir {pass {{power/total 1.2 mW}}}}
} signoff-result-full]} {a result report with no drop item under ir did not stop the summary: $error_text}
check summary.no_ir_check {[stops no_ir_check {dict set reports signoff-start-full {timing pass drc pass}} \
  signoff-start-full]} {a start report with no ir check did not stop the summary: $error_text}
check summary.three_fields {[stops three_fields {dict set extra run-full "result\tnote\tround2\n"} run-full]} \
  {a line of three fields did not stop the summary: $error_text}
check summary.five_fields {[stops five_fields {dict set extra start-full "start\tmarkers\t-\t612\textra\n"} start-full]} \
  {a line of five fields did not stop the summary: $error_text}
check summary.no_header {[stops no_header {lappend headless noise-full} noise-full]} \
  {a noise-full/summary.tsv without its header line did not stop the summary: $error_text}

# a pitch that the baseline search did not reroute has no verdict, and its row says so with its drops before
# a reroute
set searched [release_summary not_rerouted {
  dict lappend rows baseline-full {pitch0.3375 rerouted - 0} {pitch0.3375/applied drop_analysis VDD 30.125} \
    {pitch0.3375/applied drop_analysis VSS 35.250}
}]
check summary.not_rerouted {[figure_with $searched pitch 0.3375] eq "not rerouted, before a reroute 30.125 / 35.250" &&
  [dict get $searched status] == 0} {a pitch that the search left out reads '[figure_with $searched pitch 0.3375]'}
check summary.rerouted_without_verdict {[stops rerouted_without_verdict {
  dict lappend rows baseline-full {pitch0.3375 rerouted - 1} {pitch0.3375 drop_analysis VDD 30.125}
} "pitch0.3375 owner_pass"]} {a rerouted pitch without its verdict did not stop the summary: $error_text}

# figures against the README's table: a figure that differs at the places the README gives is marked, and the
# table is written with the status that fails make
set differs [release_summary readme_differs {
  set readme [readme_text [dict replace $::release_readme {result drop VDD (mV)} 39.41 {handed back} round1]]
}]
set marked [lmap row [dict get $differs table] { if {[lindex $row 3] eq "no"} { lindex $row 0 } else continue }]
check summary.readme_differs {[dict get $differs status] == 3 && [lsort $marked] eq {{handed back} {result drop VDD (mV)}}} \
  {a README with two other figures gave status [dict get $differs status] and marked '$marked'}

set rounded [release_summary readme_places {
  set readme [readme_text [dict replace $::release_readme {start drop VDD (mV)} 51.69 {start drop VSS (mV)} 81.3400]]
}]
set short [release_summary readme_short {
  set readme [readme_text [dict replace $::release_readme {start drop VDD (mV)} 51.68]]
}]
check summary.readme_places {[dict get $rounded status] == 0 && [dict get $short status] == 3} \
  {51.686 mV against 51.69 and 81.34 against 81.3400 gave status [dict get $rounded status], against 51.68\
  [dict get $short status]}

check summary.readme_unknown_label {[stops readme_unknown_label {
  set readme [readme_text [concat $::release_readme {{start drop VDX (mV)} 51.686}]]
} "start drop VDX (mV)"]} {a README figure under a label that the table lacks did not stop the summary: $error_text}
check summary.readme_no_table {[stops readme_no_table {
  set readme [readme_text $::release_readme {`make release-coder`}]
} "make release-full"]} {a README without the block's table did not stop the summary: $error_text}
check summary.readme_two_tables {[stops readme_two_tables {
  set readme "[readme_text $::release_readme][readme_text {{handed back} round2}]"
} "make release-full"]} {a README with two tables for the block did not stop the summary: $error_text}
check summary.readme_bad_row {[stops readme_bad_row {
  set readme [string map {"| 0 |" "| 0 | 1 |"} [readme_text $::release_readme]]
} "README.md line"]} {a README row of three cells did not stop the summary: $error_text}

# the checkout's own README gives figures only under labels that the table has
set own [release_summary own_readme {set readme_path [file normalize $::here/../../README.md]}]
set given [lsearch -all -inline -not -index 2 -exact [dict get $own table] "not given"]
check summary.own_readme {[dict get $own ran] && [llength $given] > 0} \
  {the README's table for make release-full gave status [dict get $own status] and [llength $given] figures:\
  [read_file $work/summary/own_readme/stderr.txt]}

# the one commit that every step ran, and the steps that ran at other code
proc figure_of {outcome label} {
  set found [lsearch -inline -index 0 -exact [dict get $outcome table] $label]
  return [expr {$found eq "" ? "missing" : [lindex $found 1]}]
}
set head [string trim [git_in [dict get $outcome repo] rev-parse HEAD]]
check summary.commit {[figure_of $outcome {commit of every step}] eq $head &&
  [figure_of $outcome {steps made at an earlier commit, with the same inputs}] eq "missing"} \
  {the commit row reads '[figure_of $outcome {commit of every step}]', not the checkout's $head}

set early [release_summary earlier_commit {set early {start-full signoff-start-full}}]
set head [string trim [git_in [dict get $early repo] rev-parse HEAD]]
set first [string trim [git_in [dict get $early repo] rev-parse HEAD~1]]
check summary.earlier_commit {[dict get $early status] == 0 && [figure_of $early {commit of every step}] eq $head &&
  [figure_of $early {steps made at an earlier commit, with the same inputs}] eq
  "start-full at $first, signoff-start-full at $first"} \
  {steps recorded a commit before, with the same inputs, read: [dict get $early output]\
  [read_file $work/summary/earlier_commit/stderr.txt]}

check summary.stale_steps {[stops stale_steps {
  set after_records {write_file $repo/rules.tsv "rule\tM5\t0.026\n"}
} "noise-full (rules.tsv has changed), baseline-full (rules.tsv has changed), run-full (rules.tsv has changed)"] &&
  ![string match *start-measure* $error_text] && ![string match *replay* $error_text]} \
  {a rules table changed after the steps ran did not stop the summary naming the three steps that read it: $error_text}
check summary.stale_record {[stops stale_record {
  set after_records {write_file $build/rounds/start-full/digest.tsv \
    [string map {code.txt other.txt} [read_file $build/rounds/start-full/digest.tsv]]}
} "noise-full"]} {a changed record of the start's measurement did not stop the summary naming the step after it: $error_text}
check summary.uncommitted {[stops uncommitted {
  set before_records {write_file $repo/code.txt "engine and flow, changed\n"}
} "differs from commit"] && [string match "*: code.txt" $error_text]} \
  {steps that ran on an uncommitted change did not stop the summary naming it: $error_text}
set committed [release_summary committed_later {
  set before_records {write_file $repo/code.txt "engine and flow, changed\n"}
  set after_records {git_in $repo commit -q -a -m code}
}]
set head [string trim [git_in [dict get $committed repo] rev-parse HEAD]]
set first [string trim [git_in [dict get $committed repo] rev-parse HEAD~1]]
set listed [figure_of $committed {steps made at an earlier commit, with the same inputs}]
check summary.committed_later {[dict get $committed status] == 0 && [figure_of $committed {commit of every step}] eq $head &&
  [string match "start-full at $first, *start-measure-full at $first with changes since committed*" $listed]} \
  {steps that ran on a change committed after them read: [dict get $committed output]\
  [read_file $work/summary/committed_later/stderr.txt]}
check summary.uncommitted_checkout {[stops uncommitted_checkout {
  set after_records {git_in $repo rm -q --cached block.txt}
} "differs from commit"]} {a checkout whose commit lacks a file that the steps read did not stop the summary: $error_text}
check summary.missing_record {[stops missing_record {lappend unrecorded replay-full} replay-full/digest.tsv]} \
  {a step without its record did not stop the summary naming it: $error_text}
check summary.no_commit {[stops no_commit {set after_records {file delete -force $repo/.git}} "not a git checkout"]} \
  {a checkout that is no git checkout did not stop the summary: $error_text}

# replay

# an openroad stand-in first on the path: apply writes a database that names the list, the input database and
# the voltage by digest, and write_def writes the database's text as its DEF. FAKE_APPLY_WRITES_INPUT makes
# apply write its input as well
set tools $work/replay/tools
executable $tools/openroad {#!/bin/bash
script=$(basename "${@: -1}")
echo "$script" >> "$FAKE_TOOL_LOG"
case $script in
  apply.tcl)
    echo "applied $(sha256sum < "$ROUND_CHANGES" | cut -d' ' -f1) $(sha256sum < "$ROUND_DB" | cut -d' ' -f1) $ROUND_VOLTAGE" \
      > "$ROUND_OUTPUT"
    [ -n "${FAKE_APPLY_WRITES_INPUT:-}" ] && echo "written" >> "$ROUND_DB"
    : > "$ROUND_MARKED" ;;
  write_def.tcl)
    { echo "DESIGN replay_block ;"; cat "$ROUND_DB"; } > "$ROUND_DEF" ;;
  *)
    echo "no stand-in for $script" >&2
    exit 1 ;;
esac
}

proc applied_text {changes db voltage} {
  return "applied [lindex [exec sha256sum < $changes] 0] [lindex [exec sha256sum < $db] 0] $voltage\n"
}

# a run that handed back its second round, whose last pricing pass is price10; price2 and the first round
# hold other databases, so that only the last pass of the handed-back round matches the replay. The folders
# are named as the reduced block's targets leave them, and the replay is run by the script or by make
proc replay_case {name {edit {}} {by script}} {
  set case $::work/replay/$name
  file delete -force $case
  set rounds $case/rounds
  set start_db [write_file $case/stock/6_final.odb "stock database\n"]
  write_file $rounds/start-reduced/start/export/grid \
    "doily-grid\t1\tdbu\t4000\nsupply\tVDD\tPOWER\t0.7\nsupply\tVSS\tGROUND\t0\n"
  set run $rounds/round-reduced
  write_file $run/round1/changes.tsv "first list\n"
  write_file $run/round2/changes.tsv "second list\n"
  write_file $run/round1/price1/priced.odb [applied_text $run/round1/changes.tsv $start_db 0.7]
  write_file $run/round2/price2/priced.odb "an earlier pass\n"
  write_file $run/round2/price10/priced.odb [applied_text $run/round2/changes.tsv $start_db 0.7]
  set summary "stage\tfigure\twhere\tvalue\nround1\taccepted\t-\t0\nround2\taccepted\t-\t1\nresult\thandback\t-\tround2\n"
  eval $edit
  if {$summary ne "absent"} {
    write_file $run/summary.tsv $summary
  }

  set before [sha256 $start_db]
  set out $rounds/replay-reduced
  set settings [list PATH $::tools:$::env(PATH) FAKE_TOOL_LOG $case/tools.log]
  if {$by eq "script"} {
    lappend settings ROUND_RUN $run ROUND_DB $start_db ROUND_START_FROM $rounds/start-reduced
    set command [list tclsh $::flow/round.tcl replay $out]
  } else {
    lappend settings MAKEFLAGS {} MAKELEVEL {}
    set command [list make -C $::here/../.. --no-print-directory replay-reduced ROUNDS_DIR=$rounds \
      ROUND_DB_reduced=$start_db ROUND_LIBS_SLOW_reduced=unused ROUND_LIBS_TYPICAL_reduced=unused \
      ROUND_LIBS_FAST_reduced=unused]
  }
  set ran [expr {![catch {exec env {*}[lmap {key value} $settings { string cat $key = $value }] {*}$command \
    >& $case/replay.log}]}]
  set values {}
  if {[file exists $out/summary.tsv]} {
    foreach line [lrange [lines $out/summary.tsv] 1 end] {
      lappend values [lindex [split $line \t] 3]
    }
  }
  return [dict create ran $ran values $values tools [file exists $case/tools.log] \
    start_kept [expr {[sha256 $start_db] eq $before}] case $case out $out run $run]
}

# refused before any tool runs, with no summary and the start database as it was
proc refused {outcome} {
  return [expr {![dict get $outcome ran] && ![dict get $outcome tools] && ![llength [dict get $outcome values]] &&
    [dict get $outcome start_kept]}]
}

proc replay_log {outcome} {
  return [string map {\n " | "} [string trim [read_file [dict get $outcome case]/replay.log]]]
}

# the digests of both DEF texts and of both databases are recorded
proc replay_matches {outcome} {
  set out [dict get $outcome out]
  if {![dict get $outcome ran] || ![file exists $out/run.def] || ![file exists $out/replayed.odb]} {
    return 0
  }
  set values [dict get $outcome values]
  return [expr {[llength [lsearch -all $values [sha256 $out/run.def]]] >= 2 && [sha256 $out/replayed.odb] in $values &&
    [sha256 [dict get $outcome run]/round2/price10/priced.odb] in $values}]
}

set outcome [replay_case matches]
check replay.matches {[replay_matches $outcome]} \
  {the replay of the second round's list against its last pass gave [dict get $outcome values]: [replay_log $outcome]}
check replay.start_kept {[dict get $outcome start_kept]} {the replay wrote the start database}

set outcome [replay_case differs {
  write_file $run/round2/price10/priced.odb "another database\n"
}]
check replay.differs {![dict get $outcome ran] && ![llength [dict get $outcome values]]} \
  {a run database that differs from the replayed copy gave a summary of [dict get $outcome values]}

set env(FAKE_APPLY_WRITES_INPUT) 1
set outcome [replay_case copy_written]
unset env(FAKE_APPLY_WRITES_INPUT)
check replay.copy_written {![dict get $outcome ran] && ![llength [dict get $outcome values]] &&
  [dict get $outcome start_kept]} {an apply that wrote its input copy gave a summary of [dict get $outcome values]}

set outcome [replay_case no_handback {
  set summary "stage\tfigure\twhere\tvalue\nround1\taccepted\t-\t0\nround2\taccepted\t-\t1\n"
}]
check replay.no_handback {[refused $outcome]} {a run summary that names no handed-back result was not refused: [replay_log $outcome]}

set outcome [replay_case handback_start {
  set summary "stage\tfigure\twhere\tvalue\nround1\taccepted\t-\t0\nresult\thandback\t-\tstart\n"
}]
check replay.handback_start {[refused $outcome]} {a run that handed back its start was not refused: [replay_log $outcome]}

set outcome [replay_case no_priced_database {
  file delete $run/round2/price2/priced.odb $run/round2/price10/priced.odb
}]
check replay.no_priced_database {[refused $outcome]} \
  {a handed-back round without a priced database was not refused: [replay_log $outcome]}

set outcome [replay_case last_pass_without_database {
  file delete $run/round2/price10/priced.odb
}]
check replay.last_pass_without_database {[refused $outcome]} \
  {a handed-back round whose last pass has no priced database was not refused: [replay_log $outcome]}

set outcome [replay_case no_run_summary {set summary absent}]
check replay.no_run_summary {[refused $outcome]} {a run with no summary was not refused: [replay_log $outcome]}

# the make target on the reduced block's folders
set outcome [replay_case make_target {} make]
check replay.make_target {[replay_matches $outcome]} \
  {make replay-reduced gave [dict get $outcome values]: [replay_log $outcome]}

set outcome [replay_case make_handback_start {
  set summary "stage\tfigure\twhere\tvalue\nround1\taccepted\t-\t0\nresult\thandback\t-\tstart\n"
} make]
check replay.make_handback_start {[refused $outcome]} \
  {make replay-reduced on a run that handed back its start did not fail: [replay_log $outcome]}

set outcome [replay_case make_no_run {set summary absent} make]
check replay.make_no_run {[refused $outcome]} {make replay-reduced with no run summary did not fail: [replay_log $outcome]}

# release run

# make release-full in a copy of the checkout, with make's step targets answered by a stand-in that logs
# each target with its options and settings, begin and end, and writes the report that the step would
# write; the release's own targets go on to make itself. RELEASE_STUB_FAIL names a target that fails, and
# RELEASE_STUB_NO_VERDICT one whose signoff report has no verdict
set checkout [file normalize $here/../..]
set stub [executable $work/release/make_stand_in {#!/bin/bash
targets=()
words=()
for word in "$@"; do
  case $word in
    --no-print-directory) ;;
    -*|*=*) words+=("$word") ;;
    *) targets+=("$word") ;;
  esac
done
case ${targets[0]} in
  release-summary*) echo "summary" >> "$RELEASE_STUB_LOG"; exit 0 ;;
  release-*) exec make "$@" ;;
esac
for target in "${targets[@]}"; do
  echo "begin $(date +%s.%N) $target slots=${ROUND_SLOTS:-} ${words[*]}" >> "$RELEASE_STUB_LOG"
  sleep 0.5
  if [ "$target" = "${RELEASE_STUB_FAIL:-}" ]; then
    echo "end $(date +%s.%N) $target failed" >> "$RELEASE_STUB_LOG"
    exit 1
  fi
  case $target in
    start-full) report=build/orfs/full/results/asap7/image_pipeline/base/6_final.odb ;;
    signoff-start-own-full|judge-start-full) report=build/signoff-start-full/report.json ;;
    workload-full) report=build/workload/full/workload.vcd ;;
    */start-full/summary.tsv|*/replay-list-full/summary.tsv) report=$target ;;
    noise-full|run-full|replay-full) report=build/rounds/$target/summary.tsv ;;
    baseline-full) report=build/rounds/baseline-full/summary.tsv ;;
    signoff-result-full) report=build/signoff-result-full/report.json ;;
    signoff-baseline-full-*) report=build/signoff-baseline-full/pitch${target#signoff-baseline-full-}/report.json ;;
    *) echo "no stand-in for $target" >&2; exit 1 ;;
  esac
  mkdir -p "$(dirname "$report")"
  case $report in
    *.json)
      # signoff run --only leaves checks out, so its verdict is PARTIAL
      verdict='"verdict": "PARTIAL", '
      [ "$target" = "${RELEASE_STUB_NO_VERDICT:-}" ] && verdict=
      checks='"checks": {"timing": {"status": "pass", "items": []}}'
      echo "{\"name\": \"image_pipeline\", $verdict$checks}" > "$report" ;;
    *baseline-full/summary.tsv) printf 'stage\tfigure\twhere\tvalue\nbaseline\tpitch\t-\t2.7\n' > "$report" ;;
    *.tsv) printf 'stage\tfigure\twhere\tvalue\n' > "$report" ;;
    *) echo "$target" > "$report" ;;
  esac
  echo "end $(date +%s.%N) $target" >> "$RELEASE_STUB_LOG"
done
}]

proc release_copy {name} {
  set copy $::work/release/$name
  file delete -force $copy
  file mkdir $copy
  exec tar -C $::checkout --exclude=./build --exclude=./.git -cf - . | tar -C $copy -xf -
  return $copy
}

# one make release-full in the copy; returns whether it passed and, for each target that the stand-in
# was given, its begin, end and words
proc release_run {copy args} {
  set log $copy/stand_in.log
  file delete $log
  set failed [catch {exec env -u ROUND_SLOTS MAKEFLAGS= MAKELEVEL= RELEASE_STUB_LOG=$log make -C $copy --no-print-directory \
    release-full MAKE=$::stub {*}$args >& $copy/release.log}]
  set steps [dict create]
  if {[file exists $log]} {
    foreach line [lines $log] {
      if {[regexp {^(begin|end) ([0-9.]+) (\S+) ?(.*)$} $line - event time target words]} {
        dict set steps $target $event $time
        if {$event eq "begin"} {
          dict set steps $target words $words
        }
      }
    }
  }
  return [dict create passed [expr {!$failed}] steps $steps log [read_file $copy/release.log]]
}

proc release_targets {outcome} {
  return [lsort [dict keys [dict get $outcome steps]]]
}

proc release_words {outcome target} {
  set steps [dict get $outcome steps]
  return [expr {[dict exists $steps $target words] ? [dict get $steps $target words] : "not run"}]
}

# a step begins only after the steps that it reads have ended
proc after_all {outcome target earlier} {
  set steps [dict get $outcome steps]
  foreach before $earlier {
    if {![dict exists $steps $target begin] || ![dict exists $steps $before end] ||
        [dict get $steps $target begin] < [dict get $steps $before end]} {
      return 0
    }
  }
  return 1
}

proc side_by_side {outcome first second} {
  set steps [dict get $outcome steps]
  foreach target [list $first $second] {
    if {![dict exists $steps $target end]} {
      return 0
    }
  }
  return [expr {[dict get $steps $first begin] < [dict get $steps $second end] &&
    [dict get $steps $second begin] < [dict get $steps $first end]}]
}

set copy [release_copy digests]
set measure $copy/build/rounds/start-full/summary.tsv
set every [lsort [list start-full signoff-start-own-full workload-full $measure noise-full baseline-full run-full \
  replay-full signoff-result-full signoff-baseline-full-2.7]]
set first [release_run $copy]
check release.first_run {[dict get $first passed] && [release_targets $first] eq $every} \
  {release-full from an empty build/ ran [release_targets $first]: [string range [dict get $first log] end-600 end]}
set wrong {}
foreach {target earlier} [list signoff-start-own-full start-full workload-full start-full $measure workload-full \
    noise-full $measure baseline-full noise-full run-full baseline-full signoff-baseline-full-2.7 baseline-full \
    replay-full run-full signoff-result-full run-full] {
  if {![after_all $first $target $earlier]} {
    lappend wrong "$target before $earlier ended"
  }
}
check release.order {![llength $wrong]} {steps ran before the steps they read: [join $wrong {, }]}
set apart {}
foreach pair [list {signoff-start-own-full workload-full} {run-full signoff-baseline-full-2.7} \
    {replay-full signoff-result-full}] {
  if {![side_by_side $first {*}$pair]} {
    lappend apart $pair
  }
}
check release.side_by_side {![llength $apart]} {steps that read nothing of each other ran one after the other: $apart}
check release.noise_jobs {[string match "slots=3 -j3 *" [release_words $first noise-full]] &&
  [string match "slots=* -j2 *" [release_words $first baseline-full]]} \
  {the band's step got '[release_words $first noise-full]' and the baseline's '[release_words $first baseline-full]'}
set wrong {}
foreach target {baseline-full run-full replay-full signoff-result-full signoff-baseline-full-2.7} {
  if {[string first "ROUND_PITCHES_full=0.675 2.7" [release_words $first $target]] < 0} {
    lappend wrong "$target: [release_words $first $target]"
  }
}
check release.pitches {![llength $wrong]} {steps from the baseline on without the release's pitches: [join $wrong {; }]}
set records [glob -nocomplain -directory $copy/build -type f */digest.tsv */*/digest.tsv */*/*/digest.tsv \
  */*/*/*/*/*/digest.tsv]
check release.records {[llength $records] == 10} {release-full left [llength $records] step records: $records}

# a release started again on the same checkout runs no step, the start's signoff included
set again [release_run $copy]
check release.unchanged {[dict get $again passed] && ![llength [release_targets $again]]} \
  {release-full started again on an unchanged checkout ran [release_targets $again]}

# a changed rules table runs every step again that plans, and none before them
set channel [open $copy/engine/rules/asap7.tsv a]
puts $channel "# changed"
close $channel
set rules [release_run $copy]
set expected [lsort {noise-full baseline-full run-full replay-full signoff-result-full signoff-baseline-full-2.7}]
check release.rules_change {[dict get $rules passed] && [release_targets $rules] eq $expected} \
  {after a change of the rules table release-full ran [release_targets $rules], not $expected}
set rules_again [release_run $copy]
check release.rules_unchanged {[dict get $rules_again passed] && ![llength [release_targets $rules_again]]} \
  {with the rules table unchanged since the last run release-full ran [release_targets $rules_again]}

# an engine source reruns the start's measurement and every step after it; a block's input reruns the stock
# flow from RTL
set channel [open $copy/engine/src/solve.cpp a]
puts $channel "// changed"
close $channel
set engine [release_run $copy]
check release.engine_change {[dict get $engine passed] && [release_targets $engine] eq [lsort [concat $expected $measure]]} \
  {after a change of the engine release-full ran [release_targets $engine]}
set results $copy/build/orfs/full/results/asap7/image_pipeline/base
write_file $results/1_synth.v "left from before\n"
set channel [open $copy/tests/cases/image_pipeline/design.json a]
puts $channel ""
close $channel
set block [release_run $copy]
check release.block_change {[dict get $block passed] && [release_targets $block] eq $every &&
  ![file exists $results/1_synth.v]} \
  {after a change of the block's settings release-full ran [release_targets $block], with the stock flow's\
  results [expr {[file exists $results/1_synth.v] ? "kept" : "cleared"}]}

# a step that fails leaves no record, so it runs again, and the steps before it do not
set stopped [release_run $copy RELEASE_PITCHES=1.35 RELEASE_STUB_FAIL=run-full]
set unrecorded [expr {![file exists $copy/build/rounds/run-full/digest.tsv]}]
set resumed [release_run $copy RELEASE_PITCHES=1.35]
check release.failed_step {![dict get $stopped passed] && $unrecorded &&
  [release_targets $resumed] eq [lsort {run-full replay-full signoff-result-full}]} \
  {after a failed run-full the next release-full ran [release_targets $resumed]}
check release.pitches_setting {"baseline-full" in [release_targets $stopped] &&
  [string first "ROUND_PITCHES_full=1.35" [release_words $stopped baseline-full]] >= 0} \
  {with RELEASE_PITCHES=1.35 after a run with the default pitches, the baseline step got\
  '[release_words $stopped baseline-full]'}

file delete $copy/build/rounds/replay-full/summary.tsv
set report [release_run $copy RELEASE_PITCHES=1.35]
check release.missing_report {[release_targets $report] eq {replay-full}} \
  {with the replay's summary gone release-full ran [release_targets $report]}

# a signoff report without a verdict stops the release and leaves no record, so the next release judges again
file delete $copy/build/signoff-result-full/report.json
set unjudged [release_run $copy RELEASE_PITCHES=1.35 RELEASE_STUB_NO_VERDICT=signoff-result-full]
set unrecorded [expr {![file exists $copy/build/signoff-result-full/digest.tsv]}]
set judged [release_run $copy RELEASE_PITCHES=1.35]
check release.no_verdict {![dict get $unjudged passed] && [release_targets $unjudged] eq {signoff-result-full} &&
  $unrecorded && [dict get $judged passed] && [release_targets $judged] eq {signoff-result-full}} \
  {a result's signoff report without a verdict gave a release that [expr {[dict get $unjudged passed] ? "passed" :\
  "failed"}] with [expr {$unrecorded ? "no record" : "a record"}], and the next release ran [release_targets $judged]}

# a block that names a list made on another database replays it after the measured start and before the run,
# and a changed list runs the replay again and every step after it, the baseline's not
set listed [release_copy replay_list]
write_file $listed/old_changes.tsv "old list\n"
set listed_measure $listed/build/rounds/start-full/summary.tsv
set replay_summary $listed/build/rounds/replay-list-full/summary.tsv
set first [release_run $listed ROUND_REPLAY_LIST_full=$listed/old_changes.tsv]
check release.replay_list_order {[dict get $first passed] && $replay_summary in [release_targets $first] &&
  [after_all $first $replay_summary [list $listed_measure]] && [after_all $first run-full [list $replay_summary]]} \
  {with a list to replay release-full ran [release_targets $first]: [string range [dict get $first log] end-600 end]}
write_file $listed/old_changes.tsv "another old list\n"
set changed [release_run $listed ROUND_REPLAY_LIST_full=$listed/old_changes.tsv]
set expected [lsort [list $replay_summary run-full replay-full signoff-result-full]]
check release.replay_list_change {[dict get $changed passed] && [release_targets $changed] eq $expected} \
  {after a change of the list to replay release-full ran [release_targets $changed], not $expected}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
