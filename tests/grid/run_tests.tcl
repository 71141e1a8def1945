set tests {
    export_apply
    other_block
    truncated_list
    older_start
    bad_rows
    wrong_scope
    missing_current
    pin_off_via
    no_resistance
    replay
}

set options [dict create -jobs 3 -timeout 900 -grid_layer grid/doily.tcl -only {}]
foreach {option value} $argv {
    if {![dict exists $options $option] && $option ni {-work -odb -sdc -spef_slow -spef_typical -spef_fast
            -vcd -scope -flow_config -flow_home}} {
        puts stderr "run_tests.tcl: unknown option $option"
        exit 1
    }
    dict set options $option $value
}
foreach option {-work -odb -sdc -spef_slow -spef_typical -spef_fast -vcd -scope -flow_config -flow_home} {
    if {![dict exists $options $option] || [dict get $options $option] eq ""} {
        puts stderr "run_tests.tcl: $option is not given"
        exit 1
    }
}
if {[dict get $options -only] ne ""} {
    set tests [dict get $options -only]
}
set here [file dirname [file normalize [info script]]]
set work [file normalize [dict get $options -work]]
file delete -force $work
file mkdir $work

# liberty of each corner from the flow's own settings for the block
proc flow_variables {options names} {
    set arguments [list make -s -C [dict get $options -flow_home] \
        DESIGN_CONFIG=[file normalize [dict get $options -flow_config]]]
    foreach name $names {
        lappend arguments print-$name
    }
    # the flow's make must not join the jobserver of the make that runs the tests
    set saved [concat [array get ::env MAKE*] [array get ::env MFLAGS]]
    foreach {name value} $saved {
        unset ::env($name)
    }
    set status [catch {exec {*}$arguments 2>@1} text]
    array set ::env $saved
    if {$status} {
        error "the flow's settings could not be read: $text"
    }
    set values [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(\w+): ?(.*)$} $line - name value]} {
            dict set values $name $value
        }
    }
    return $values
}

set problems {}
set settings [dict create]
foreach key {odb sdc spef_slow spef_typical spef_fast vcd} {
    set path [file normalize [dict get $options -$key]]
    if {![file isfile $path]} {
        lappend problems "missing $key file $path"
    }
    dict set settings $key $path
}
dict set settings scope [dict get $options -scope]
dict set settings flow_home [file normalize [dict get $options -flow_home]]
dict set settings timeout [dict get $options -timeout]
set grid_layer [file normalize [dict get $options -grid_layer]]
if {![file isfile $grid_layer]} {
    lappend problems "missing grid layer $grid_layer"
}
dict set settings grid_layer $grid_layer
if {[catch {flow_variables $options {WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS}} \
        variables]} {
    lappend problems $variables
} else {
    foreach {corner name} {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} {
        set paths [concat [dict get $variables $name] [dict get $variables ADDITIONAL_LIBS]]
        if {[llength $paths] == 0} {
            lappend problems "no Liberty for the $corner corner"
        }
        foreach path $paths {
            if {![file isfile $path]} {
                lappend problems "missing Liberty $path"
            }
        }
        dict set settings libs_$corner $paths
    }
}
set channel [open [file join $work settings.tcl] w]
puts $channel $settings
close $channel

# one openroad process a test, at most -jobs at a time
set passed 0
set failed 0
set running 0
set queue $tests

proc report {name result detail} {
    global passed failed
    if {$result eq "PASS"} {
        incr passed
        puts "PASS $name$detail"
    } else {
        incr failed
        puts "FAIL $name$detail"
    }
    flush stdout
}

proc start_next {} {
    global queue running here work options env
    if {[llength $queue] == 0} {
        return 0
    }
    set queue [lassign $queue name]
    set script [file join $here $name.tcl]
    set env(GRID_TEST_SETTINGS) [file join $work settings.tcl]
    set env(GRID_TEST_WORK) [file join $work $name]
    set log [open [file join $work $name.log] w]
    set command [list timeout -k 30 [dict get $options -timeout] openroad -exit -no_init -no_splash -threads 1 \
        $script 2>@1]
    set pipe [open |$command r]
    fconfigure $pipe -blocking 0
    fileevent $pipe readable [list collect $name $pipe $log [clock seconds]]
    incr running
    return 1
}

proc collect {name pipe log started} {
    global running work
    puts -nonewline $log [read $pipe]
    if {![eof $pipe]} {
        return
    }
    fconfigure $pipe -blocking 1
    set status [catch {close $pipe} message options]
    close $log
    set seconds [expr {[clock seconds] - $started}]
    set text [read [set channel [open [file join $work $name.log]]]]
    close $channel

    set code 0
    if {$status && [lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
        set code [lindex [dict get $options -errorcode] 2]
    }
    set reasons [regexp -all -inline -line {^not ok: .*$} $text]
    if {!$status && [string match "*GRIDTEST PASS*" $text]} {
        report $name PASS " ($seconds s)"
    } elseif {$code == 124 || $code == 137} {
        report $name FAIL ": timed out after $seconds s (log $work/$name.log)"
    } elseif {[llength $reasons] > 0} {
        report $name FAIL ": [string range [lindex $reasons 0] 8 end] ([llength $reasons] failed checks,\
            log $work/$name.log)"
    } else {
        set last [lindex [split [string trim $text] "\n"] end]
        report $name FAIL ": ended without a result, exit $code: $last (log $work/$name.log)"
    }
    incr running -1
    start_next
    if {$running == 0} {
        set ::done 1
    }
}

if {[llength $problems] > 0} {
    foreach problem $problems {
        puts "cannot run: $problem"
    }
    foreach name $tests {
        report $name FAIL ": cannot run"
    }
} else {
    for {set k 0} {$k < [dict get $options -jobs]} {incr k} {
        start_next
    }
    if {$running > 0} {
        vwait done
    }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
