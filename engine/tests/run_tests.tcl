set here [file dirname [file normalize [info script]]]
source [file join $here exports.tcl]
source [file join $here changes.tcl]
source [file join $here commands.tcl]
source [file join $here rules.tcl]
source [file join $here planning.tcl]
source [file join $here planning_blockage.tcl]
source [file join $here free_tracks.tcl]
source [file join $here keep_rule.tcl]
source [file join $here critical.tcl]
source [file join $here reach.tcl]
source [file join $here bulk.tcl]
source [file join $here baseline.tcl]
source [file join $here replay.tcl]
source [file join $here replay_blockage.tcl]
source [file join $here cut_spacing.tcl]

array set option {-unit build/engine/unit_tests -doily build/engine/doily -work build/engine/tests/work -only *}
array set option $argv
set ::doily [file normalize $option(-doily)]
set ::work [file normalize $option(-work)]
set passed 0
set failed 0

# the engine and the solver tests run OpenMP loops, held to two threads
set env(OMP_NUM_THREADS) 2

proc report {name ok message {note ""}} {
    global passed failed
    if {$ok} {
        puts "pass $name$note"
        incr passed
    } else {
        puts "FAIL $name: [string map {"\n" " | "} $message]"
        incr failed
    }
    flush stdout
}

# unit tests, each in its own process so a crash or a hang fails only that test
file mkdir $work
set env(DOILY_RULE_CASES) [file join $work rule_cases]
if {[catch {rules::prepare_all $env(DOILY_RULE_CASES)} message]} {
    report rule_cases 0 "the rule cases were not written: $message"
}
set unit [file normalize $option(-unit)]
if {![file executable $unit]} {
    report unit_tests 0 "$unit was not built"
} elseif {[catch {exec $unit --list} names]} {
    report unit_tests 0 "$unit --list failed: $names"
} else {
    foreach name [split [string trim $names] "\n"] {
        if {![string match $option(-only) $name]} continue
        set status [catch {exec timeout -k 10 900 $unit $name 2>@1} output]
        set line [lsearch -inline -regexp [split $output "\n"] "^(pass|FAIL) [regsub -all {\W} $name {\\&}]( |:|$)"]
        if {$status == 0 && [string match "pass *" $line]} {
            report $name 1 ""
        } elseif {[string match "FAIL *" $line]} {
            report $name 0 [string range $line [expr {[string length $name] + 7}] end]
        } else {
            set code [lindex $::errorCode 0]
            report $name 0 "did not finish ($code [lrange $::errorCode 2 end]): [string range $output 0 400]"
        }
    }
}

# command tests
foreach {name body} $commands::tests {
    if {![string match $option(-only) $name]} continue
    set start [clock milliseconds]
    set status [catch {commands::run_test $name $body} message]
    set note [format " (%.1f s)" [expr {([clock milliseconds] - $start) / 1000.0}]]
    report $name [expr {$status == 0}] "$message$note" $note
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
