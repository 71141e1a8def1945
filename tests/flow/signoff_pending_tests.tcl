set here [file dirname [file normalize [info script]]]
set checkout [file normalize $here/../..]
set work [file normalize [lindex $argv 0]]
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
  incr ::failed
  puts "FAIL $name: [string map {\n " | "} $text]"
}

proc write_text {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc read_text {path} {
  if {![file exists $path]} {
    return ""
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# a run of signoff's electrical check as its report and pin files give it: items as name, then pin and
# value pairs over a 0.32 ns slew limit, or a passing item with none. A count given overrides the report's
proc write_run {folder items {counts {}}} {
  set entries {}
  foreach {name pins} $items {
    lassign [split $name /] kind mode corner
    set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : [llength $pins] / 2}]
    set status [expr {[llength $pins] ? "fail" : "pass"}]
    lappend entries "{\"name\": \"$name\", \"status\": \"$status\", \"text\": \"$count pins over; worst x 0.33 ns (at most 0.32)\"}"
    set text "max slew\n\nPin  Limit  Slew  Slack\n-----\n"
    foreach {pin value} $pins {
      append text "$pin  0.320000  $value  [format %.6f [expr {0.32 - $value}]] (VIOLATED)\n"
    }
    write_text $folder/timing/$mode/$corner/max_$kind.rpt $text
  }
  lappend entries "{\"name\": \"port_buffers\", \"status\": \"pass\", \"text\": \"0 ports\"}"
  write_text $folder/report.json "{\"name\": \"image_pipeline\", \"checks\": {\"electrical\": {\"status\": \"fail\", \"items\": \[[join $entries ,]\]}}}"
}

# the generator on a written run, with the start's folder if given; its status, output and rows
proc generate {name items {start ""} {counts {}}} {
  write_run $::work/runs/$name $items $counts
  set options [list --electrical $::work/runs/$name]
  if {$start ne ""} {
    lappend options --start $::work/$start
  }
  set status [catch {exec python3 $::checkout/flow/signoff_pending.py signoff/image_pipeline.toml $::work/$name {*}$options} output]
  file mkdir $::work/$name/electrical
  file copy -force {*}[glob $::work/runs/$name/*] $::work/$name/electrical
  set rows [dict create]
  foreach line [split [read_text $::work/$name/signoff/pending] \n] {
    if {[string match "image_pipeline:electrical:*" $line]} {
      dict set rows [lindex [split [lindex [split $line] 0] :] 2] [lindex [split $line \t] 1]
    }
  }
  return [list $status $output $rows]
}

# the start: two pins over the slew limit at the slow corner, none at the fast one
lassign [generate start {slew/func/SS {_1_/Y 0.33 _2_/A 0.325} slew/func/FF {}}] status output rows
check pending.start_runs {$status == 0} {the generator stopped on the start: $output}
check pending.start_row {[dict keys $rows] eq {slew/func/SS}} {the start's rows are for '[dict keys $rows]', not slew/func/SS alone}
set reason [expr {[dict exists $rows slew/func/SS] ? [dict get $rows slew/func/SS] : ""}]
check pending.start_reason {[string match "*_1_/Y 0.33 ns*_2_/A 0.325 ns*" $reason] && [llength $reason] >= 3} \
  {the start's row gives '$reason', not the two pins and their values}
set committed [read_text $checkout/signoff/pending]
set written [read_text $work/start/signoff/pending]
check pending.committed_row_replaced {![string match "*slew/func/\\**" $written] && $written ne $committed} \
  {the committed electrical rows of image_pipeline were not replaced by the start's own rows: '$written'}

# the working folder: the checkout's files through links, and a list of open items of its own
check pending.folder_links {[file type $work/start/tests] eq "link" && [file normalize [file readlink $work/start/tests]] eq "$checkout/tests"
  && [file type $work/start/signoff/image_pipeline.toml] eq "link" && [file type $work/start/signoff/pending] eq "file"} \
  {the working folder does not link the checkout's tests and signoff files, or its signoff/pending is no file of its own}

# a result with the same pins, one of them worse, keeps its row
lassign [generate held {slew/func/SS {_1_/Y 0.331 _2_/A 0.325} slew/func/FF {}} start] status output rows
set reason [expr {[dict exists $rows slew/func/SS] ? [dict get $rows slew/func/SS] : ""}]
check pending.held_row {$status == 0 && [string match "*_1_/Y 0.331 ns (0.33 ns at the start)*" $reason]} \
  {the start's pins on a result gave '$reason' ($output)}

# a pin that is new against the start leaves its item without a row, so that signoff fails it
lassign [generate new_pin {slew/func/SS {_1_/Y 0.33 _3_/B 0.321} slew/func/FF {_2_/A 0.322}} start] status output rows
check pending.new_pin {$status == 0 && [dict size $rows] == 0 && [string match "*_3_/B*" $output]} \
  {new pins at both corners gave the rows '$rows' and '$output', not no row and a note that names _3_/B}
set table [read_text $work/new_pin/pins.tsv]
check pending.new_pin_table {[regexp {slew/func/SS\t_3_/B\t0.321\t-\tnew} $table] && [regexp {slew/func/SS\t_1_/Y\t0.33\t0.33\tstart} $table]} \
  {the pins' table gives '$table', not _3_/B new and _1_/Y from the start}

# a pending pin cleared: its item keeps a row for the pin that is left, and an item cleared of every pin has none
lassign [generate cleared_one {slew/func/SS {_1_/Y 0.33} slew/func/FF {}} start] status output rows
set reason [expr {[dict exists $rows slew/func/SS] ? [dict get $rows slew/func/SS] : ""}]
check pending.cleared_one {$status == 0 && [string match "*1 pin over*_1_/Y*" $reason] && ![string match "*_2_/A*" $reason]} \
  {a result with _2_/A cleared gave '$reason', not a row for _1_/Y alone}
lassign [generate cleared_all {slew/func/SS {} slew/func/FF {}} start] status output rows
check pending.cleared_all {$status == 0 && [dict size $rows] == 0} {a result with every pin cleared gave the rows '$rows'}

# a report whose count the pin file does not bear out, or no report at all, stops the generator
lassign [generate miscounted {slew/func/SS {_1_/Y 0.33}} start {slew/func/SS 2}] status output rows
check pending.miscounted {$status != 0 && [string match "*counts 2 pins*" $output]} \
  {an item that counts 2 pins with one in its file gave status $status: '$output'}
set status [catch {exec python3 $checkout/flow/signoff_pending.py signoff/image_pipeline.toml $work/no_run \
  --electrical $work/runs/none} output]
check pending.no_report {$status != 0} {a run without its report gave '$output'}
set status [catch {exec python3 $checkout/flow/signoff_pending.py signoff/image_pipeline.toml $work/no_start \
  --electrical $work/runs/held --start $work/nowhere} output]
check pending.no_start {$status != 0} {a start folder without its run gave '$output'}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
