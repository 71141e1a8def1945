namespace eval commands {
    variable tests {}
    variable cache [dict create]
    variable limit 600
}

proc commands::test {name body} {
    variable tests
    proc body_[llength $tests] {} $body
    lappend tests $name body_[llength $tests]
}

proc commands::run_test {name body} {
    $body
}

proc commands::expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} {error $message}
}

# a fresh folder under the work folder
proc commands::folder {name} {
    set path [file join $::work $name]
    file delete -force $path
    return $path
}

# runs the engine and returns its exit code and output, failing on a crash or a time-out
proc commands::doily {args} {
    variable limit
    if {![file executable $::doily]} {error "engine binary $::doily was not built"}
    set output [file join $::work doily.stdout]
    set errors [file join $::work doily.stderr]
    set status [catch {exec timeout -k 10 $limit $::doily {*}$args > $output 2> $errors} message]
    set code 0
    if {$status} {
        if {[lindex $::errorCode 0] ne "CHILDSTATUS"} {error "doily [lindex $args 0] did not run: $message"}
        set code [lindex $::errorCode 2]
    }
    set result [dict create code $code stdout [changes::file_text $output] stderr [changes::file_text $errors]]
    if {$code == 124} {error "doily [lindex $args 0] timed out after $limit s"}
    if {$code > 128} {error "doily [lindex $args 0] crashed (status $code): [string range [dict get $result stderr] 0 300]"}
    return $result
}

proc commands::brief {result} {
    return "exit [dict get $result code]: [string range [string trim "[dict get $result stderr] [dict get $result stdout]"] 0 300]"
}

proc commands::expect_exit {result code what} {
    if {[dict get $result code] != $code} {
        error "$what gave [brief $result], expected exit $code"
    }
}

# records of a result file after its first line, which must name the format
proc commands::records {path format} {
    if {![file exists $path]} {error "[file tail $path] was not written"}
    set lines [split [string trimright [changes::file_text $path] "\n"] "\n"]
    set first [split [lindex $lines 0] "\t"]
    if {[lindex $first 0] ne "doily-$format" || [lindex $first 2] ne "dbu" || [llength $first] != 4} {
        error "[file tail $path] starts with '[lindex $lines 0]', not the doily-$format header"
    }
    set result {}
    foreach line [lrange $lines 1 end] {lappend result [split $line "\t"]}
    return $result
}

proc commands::number {value what} {
    if {![string is double -strict $value] || [string match -nocase *nan* $value]} {
        error "$what is '$value', not a number"
    }
    return $value
}

# drop of each instance and net in mV
proc commands::drops {path} {
    set drops [dict create]
    foreach record [records $path drop] {
        if {[lindex $record 0] ne "instance"} continue
        if {[llength $record] != 6} {error "[file tail $path]: record '[join $record { }]' has [llength $record] fields"}
        lassign $record - name net - - millivolts
        dict set drops $net $name [number $millivolts "[file tail $path] drop of $name on $net"]
    }
    return $drops
}

proc commands::worst {drops net} {
    if {![dict exists $drops $net]} {error "no drops on $net"}
    set worst -1e300
    dict for {name millivolts} [dict get $drops $net] {
        if {$millivolts > $worst} {set worst $millivolts}
    }
    return $worst
}

proc commands::relative_error {actual expected} {
    return [expr {abs($actual - $expected) / abs($expected)}]
}

proc commands::output_files {folder} {
    if {![file isdirectory $folder]} {return {}}
    return [lsearch -all -inline -not -regexp [glob -nocomplain -directory $folder -tails * .*] {^\.\.?$}]
}

# shared exports and runs, made once

proc commands::shared {key script} {
    variable cache
    if {![dict exists $cache $key]} {
        set status [catch {uplevel 1 $script} value]
        dict set cache $key [list $status $value]
    }
    lassign [dict get $cache $key] status value
    if {$status} {error "$key: $value"}
    return $value
}

proc commands::l_export {} {
    return [shared l_export {
        set path [folder l_export]
        testexport::l_grid cut_class 2
        testexport::write $path
        set path
    }]
}

proc commands::mesh_export {} {
    return [shared mesh_export {
        set path [folder mesh_export]
        testexport::mesh_grid pin_fed 80 80
        testexport::write $path
        set ::commands::mesh $testexport::mesh
        set path
    }]
}

proc commands::mesh_solve {} {
    return [shared mesh_solve {
        set out [folder mesh_solve]
        expect_exit [doily solve --export [mesh_export] --out $out] 0 "doily solve of the pin-fed mesh"
        set out
    }]
}

proc commands::mesh_plan {} {
    return [shared mesh_plan {
        variable limit
        set out [folder mesh_plan]
        set saved $limit
        set limit 1500
        set status [catch {doily plan --export [mesh_export] --out $out --threads 2} result]
        set limit $saved
        if {$status} {error $result}
        expect_exit $result 0 "doily plan of the pin-fed mesh"
        set out
    }]
}

# load balance

commands::test solve.balance_lines_hold {
    set cases [list [l_export] 0.005 [mesh_export] [dict get $::commands::mesh total]]
    foreach {export load} $cases {
        set out [folder balance_[file tail $export]]
        expect_exit [doily solve --export $export --out $out] 0 "doily solve of [file tail $export]"
        set seen {}
        foreach record [records [file join $out summary.tsv] summary] {
            switch -- [lindex $record 0] {
                balance {
                    lassign $record - net load_amperes pad_amperes error
                    lappend seen balance_$net
                    number $load_amperes "load of $net"
                    number $pad_amperes "pad current of $net"
                    expect {[relative_error $load_amperes $load] <= 1e-6} \
                        "[file tail $export] $net: load $load_amperes A, the export's is $load A"
                    expect {[relative_error $pad_amperes $load_amperes] <= 1e-6} \
                        "[file tail $export] $net: pad current $pad_amperes A against load $load_amperes A"
                    expect {abs([number $error "balance error of $net"]) <= 1e-6} "[file tail $export] $net: balance error $error"
                }
                solve {
                    lassign $record - net iterations residual
                    lappend seen solve_$net
                    expect {[number $residual "residual of $net"] <= 1e-10} "[file tail $export] $net: residual $residual"
                }
                worst {
                    lassign $record - net millivolts instance
                    lappend seen worst_$net
                    set listed [worst [drops [file join $out drop_before.tsv]] $net]
                    expect {[relative_error $millivolts $listed] <= 1e-6} \
                        "[file tail $export] $net: summary worst $millivolts mV, drop_before.tsv worst $listed mV"
                }
            }
        }
        foreach net {VDD VSS} {
            foreach kind {balance solve worst} {
                expect {"${kind}_$net" in $seen} "[file tail $export]: summary.tsv has no $kind line for $net"
            }
        }
    }
}

# added metal never raises the load-weighted drop, sum of I x over the instances, since it adds conductance
commands::test solve.added_metal_lowers_load_weighted_drop {
    set base [commands::folder monotonic_base_solve]
    expect_exit [doily solve --export [mesh_export] --out $base] 0 "doily solve of the pin-fed mesh"
    set currents [dict create]
    foreach line [split [changes::file_text [file join [mesh_export] loads]] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "instance"} {dict set currents [lindex $fields 1] [lindex $fields 7]}
    }

    # an M5 strap with V5 bars and an M7 strap with V6 cuts, each between two VDD M6 stripes
    set cases {
        m5 {{strap 1 1 VDD M5 157488 75136 158352 93568 u0 0}
            {via 2 1 VDD V5 157920 75712 1 2 240 0 96 1152 157488 75136 158352 76288 157488 75136 158352 76288 u0 0}
            {via 3 1 VDD V5 157920 92992 1 2 240 0 96 1152 157488 92416 158352 93568 157488 92416 158352 93568 u0 0}}
        m7 {{strap 1 1 VDD M7 160000 75212 160128 93492 u0 0}
            {via 2 1 VDD V6 160064 75712 1 1 0 0 128 128 160000 75584 160128 75840 160000 75584 160128 75840 u0 0}
            {via 3 1 VDD V6 160064 92992 1 1 0 0 128 128 160000 92864 160128 93120 160000 92864 160128 93120 u0 0}}
    }
    set weighted {}
    foreach {name rows} $cases {
        set list [file join [folder monotonic_$name] changes.tsv]
        file mkdir [file dirname $list]
        changes::write $list [changes::header_for [mesh_export]] $rows
        set edited [folder monotonic_${name}_export]
        changes::apply_to_export [mesh_export] $edited $list
        set out [folder monotonic_${name}_solve]
        expect_exit [doily solve --export $edited --out $out] 0 "doily solve with the $name strap"
        foreach {label folder} [list base $base $name $out] {
            set sum 0.0
            dict for {instance millivolts} [dict get [drops [file join $folder drop_before.tsv]] VDD] {
                set sum [expr {$sum + [dict get $currents $instance] * $millivolts}]
            }
            dict set weighted $label $sum
        }
        set before [dict get $weighted base]
        set after [dict get $weighted $name]
        expect {$after <= $before * (1 + 1e-9)} \
            "the $name strap raises the VDD load-weighted drop from [format %.6g $before] to [format %.6g $after] mW"
    }
}

# the network deck is the model that the solve used, with its worst drop, sources and loads

commands::test network.deck_matches_solve {
    set out [folder network_deck]
    set result [doily network --export [mesh_export] --out $out]
    expect_exit $result 0 "doily network of the pin-fed mesh"
    set worst [dict create]
    set load [dict create]
    foreach record [records [file join [mesh_solve] summary.tsv] summary] {
        switch [lindex $record 0] {
            worst {dict set worst [lindex $record 1] [lindex $record 2]}
            balance {dict set load [lindex $record 1] [lindex $record 2]}
        }
    }
    expect {[dict size $worst] == 2} "the solve's summary names [dict size $worst] nets, not two"
    dict for {net millivolts} $worst {
        expect {[regexp "net $net: \\d+ nodes, \\d+ resistors, (\\d+) source nodes" [dict get $result stdout] - sources]} \
            "doily network reports no source count for $net"
        set path [file join $out $net.sp]
        expect {[file exists $path]} "no deck for $net"
        set lines [split [string trimright [changes::file_text $path] "\n"] "\n"]
        expect {[string match "\\* doily network of $net in block *" [lindex $lines 0]]} "$net deck starts with '[lindex $lines 0]'"
        expect {[lindex $lines end] eq ".end"} "$net deck ends with '[lindex $lines end]'"
        set voltages 0
        set amperes 0.0
        set listed ""
        foreach line [lrange $lines 1 end-1] {
            set fields [split $line " "]
            if {[string match R* $line]} {
                lassign $fields - first second ohms
                foreach name [list $first $second] {
                    expect {[regexp {^(Node_M[0-9]+|Instance)_-?[0-9]+_-?[0-9]+$} $name]} "$net deck names a node '$name'"
                }
                expect {[string is double -strict $ohms] && $ohms > 0} "$net deck line '$line' has no positive resistance"
            } elseif {[string match V* $line]} {
                incr voltages
            } elseif {[string match I* $line]} {
                set amperes [expr {$amperes + [number [lindex $fields 4] "$net deck current of '$line'"]}]
            } elseif {[string match {\* worst *} $line]} {
                set listed [lindex $fields 2]
            } elseif {$line ne ".op"} {
                error "$net deck line not understood: $line"
            }
        }
        expect {$voltages == $sources} "$net deck holds $voltages voltage sources, the model $sources source nodes"
        expect {$listed ne "" && [relative_error $listed $millivolts] <= 1e-8} "$net deck gives worst '$listed' mV, the solve $millivolts mV"
        expect {[relative_error $amperes [dict get $load $net]] <= 1e-6} "$net deck draws $amperes A, the solve [dict get $load $net] A"
    }
}

# a part with no supply pin

commands::test usage.version_is_release {
    set result [commands::doily --version]
    commands::expect_exit $result 0 "doily --version"
    commands::expect {[string trim [dict get $result stdout]] eq "doily 2.0"} \
        "doily --version printed '[string trim [dict get $result stdout]]', expected 'doily 2.0'"
    set result [commands::doily --version extra]
    commands::expect_exit $result 1 "doily --version with a stray argument"
}

commands::test check.floating_parts_exit_3 {
    set path [folder floating_export]
    testexport::l_grid floating 2
    testexport::wire VDD M5 {71760 8000 72240 20000}
    testexport::instance island_a BUFx2_ASAP7_75t_R {70000 11000 74000 13080} 0.0123 cell \
        {{VDD M5 {71760 11952 72240 12048}} {VSS M6 {59760 23424 60240 24576}}}
    testexport::wire VDD M6 {8000 7424 30000 8576}
    testexport::instance island_b BUFx2_ASAP7_75t_R {18000 6000 22000 9080} 0.0321 cell \
        {{VDD M6 {19760 7424 20240 8576}} {VSS M6 {61760 23424 62240 24576}}}
    testexport::write $path

    # each part with its x and y range in um and its load in A
    set parts {island_a {17.94 18.06 2.0 5.0 0.0123} island_b {2.0 7.5 1.856 2.144 0.0321}}
    foreach command {check solve} {
        set arguments [list $command --export $path]
        if {$command eq "solve"} {lappend arguments --out [folder floating_solve]}
        set result [doily {*}$arguments]
        expect_exit $result 3 "doily $command with two floating parts"
        set lines [split "[dict get $result stderr]\n[dict get $result stdout]" "\n"]
        expect {[string match *VDD* [join $lines]]} "doily $command does not name the net VDD: [brief $result]"
        foreach {part figures} $parts {
            lassign $figures x1 x2 y1 y2 amperes
            set named 0
            for {set first 0} {$first < [llength $lines]} {incr first} {
                set numbers [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} \
                    [join [lrange $lines $first [expr {$first + 2}]] " "]]
                set has_x 0
                set has_y 0
                set has_load 0
                foreach value $numbers {
                    foreach scale {1 4000} {
                        if {$value >= $x1 * $scale && $value <= $x2 * $scale} {set has_x 1}
                        if {$value >= $y1 * $scale && $value <= $y2 * $scale} {set has_y 1}
                    }
                    foreach scale {1 1000} {
                        if {abs($value - $amperes * $scale) <= 0.01 * $amperes * $scale} {set has_load 1}
                    }
                }
                if {$has_x && $has_y && $has_load} {set named 1}
            }
            expect {$named} "doily $command does not give the place and load ($amperes A) of $part: [brief $result]"
        }
        if {$command eq "solve"} {
            set written [output_files [file join $::work floating_solve]]
            expect {[llength $written] == 0} "doily solve wrote [join $written {, }] for a grid with floating parts"
        }
    }
}

# the stock M5 to M6 via counts its bars by cut class

commands::test solve.stock_via_by_cut_class {
    # 1.18E-02 kohm per V5 cut, set_layer_rc -via V5 of the ORFS asap7 platform's RC settings
    set ohm_per_cut 11.8
    set amperes 0.005
    set wires [expr {0.46 * 8000 / 480.0 + 0.38 * 16000 / 1152.0}]
    set drop {}
    foreach bars {2 1} {
        set path [folder cut_class_$bars]
        testexport::l_grid cut_class $bars $amperes
        testexport::write $path
        set out [folder cut_class_${bars}_solve]
        expect_exit [doily solve --export $path --out $out] 0 "doily solve with $bars bar(s)"
        set drops [drops [file join $out drop_before.tsv]]
        foreach net {VDD VSS} {
            expect {[dict exists $drops $net load0]} "drop_before.tsv has no drop of load0 on $net"
            dict set drop $bars $net [dict get $drops $net load0]
        }
    }
    foreach net {VDD VSS} {
        set expected [expr {1000 * $amperes * ($wires + $ohm_per_cut / 16)}]
        set actual [dict get $drop 2 $net]
        set via_ohm [expr {$actual / 1000.0 / $amperes - $wires}]
        expect {[relative_error $actual $expected] <= 1e-6} \
            "$net drop $actual mV, expected $expected mV; the via reads $via_ohm ohm, [format %.2f [expr {$ohm_per_cut / $via_ohm}]] cuts where 16 are expected"

        # one bar has 8 cuts and two have 16, so the step between them is the via alone, whatever the wire model
        set step [expr {[dict get $drop 1 $net] - [dict get $drop 2 $net]}]
        set expected_step [expr {1000 * $amperes * $ohm_per_cut / 16}]
        expect {[relative_error $step $expected_step] <= 1e-6} \
            "$net drop rises by $step mV from two bars to one, expected $expected_step mV"
    }
}

# bad input stops with exit 2

proc commands::expect_good {path} {
    expect_exit [doily check --export $path] 0 "doily check of the unmodified export"
}

# runs check on a broken copy and solve with an output folder, which must stay empty; the message must
# name the file and the offending word where they are given
proc commands::expect_refused {path what {file_name ""} {word ""}} {
    foreach command {check solve} {
        set arguments [list $command --export $path]
        set out [folder refused_output]
        if {$command eq "solve"} {lappend arguments --out $out}
        set result [doily {*}$arguments]
        expect_exit $result 2 "doily $command with $what"
        if {$file_name ne ""} {
            set text "[dict get $result stderr] [dict get $result stdout]"
            expect {[string match *$file_name* $text]} "doily $command with $what does not name the file $file_name: [brief $result]"
        }
        if {$word ne ""} {
            set text "[dict get $result stderr] [dict get $result stdout]"
            expect {[string match *$word* $text]} "doily $command with $what does not give '$word': [brief $result]"
        }
        set written [output_files $out]
        expect {[llength $written] == 0} "doily solve with $what wrote [join $written {, }]"
    }
}

proc commands::edit_file {path script} {
    set lines [split [string trimright [changes::file_text $path] "\n"] "\n"]
    set lines [apply [list lines $script] $lines]
    set channel [open $path w]
    fconfigure $channel -translation lf
    puts $channel [join $lines "\n"]
    close $channel
}

commands::test input.pin_over_no_node_exits_2 {
    set path [folder pin_good]
    testexport::l_grid pins 2
    testexport::write $path
    expect_good $path

    # a second VDD pin on the middle of the M6 wire, over no via or wire end
    set path [folder pin_mid_wire]
    testexport::l_grid pins 2
    testexport::pin VDD M6 {47600 39424 48400 40576}
    testexport::write $path
    expect_refused $path "a VDD pin box over the middle of a wire" "" pin

    # a second VDD pin over the VSS wire end
    set path [folder pin_other_net]
    testexport::l_grid pins 2
    testexport::pin VDD M6 {63600 23424 64400 24576}
    testexport::write $path
    expect_refused $path "a VDD pin box over a VSS node only" "" pin
}

commands::test input.missing_layer_resistance_exits_2 {
    foreach {layer refused} {M6 1 V5 1 M5 1 M7 0} {
        set path [folder resistance_$layer]
        testexport::l_grid resistance 2
        testexport::set_resistance $layer 0
        testexport::write $path
        if {$refused} {
            expect_refused $path "no resistance on grid layer $layer" "" $layer
        } else {
            expect_exit [doily check --export $path] 0 "doily check with no resistance on $layer, which carries no grid"
        }
    }
}

commands::test input.truncated_file_exits_2 {
    expect_good [l_export]
    # the last line cut at its last tab, with and without a line end after it
    foreach {name file ending} {grid_cut grid "" loads_cut loads "" tech_cut tech "" grid_short grid "\n" loads_short loads "\n"} {
        set path [folder $name]
        file copy [l_export] $path
        set text [changes::file_text [file join $path $file]]
        set channel [open [file join $path $file] w]
        puts -nonewline $channel [string range $text 0 [expr {[string last "\t" [string trimright $text]] - 1}]]$ending
        close $channel
        expect_refused $path "$file cut short in its last line" $file
    }

    set path [folder tracks_missing]
    file copy [l_export] $path
    file delete [file join $path tracks]
    expect_refused $path "no tracks file"

    set path [folder shapes_empty]
    file copy [l_export] $path
    close [open [file join $path shapes] w]
    expect_refused $path "an empty shapes file" shapes
}

commands::test input.malformed_field_exits_2 {
    expect_good [l_export]
    set faults {
        grid_coordinate grid 40576x {lmap line $lines {regsub {^(wire\tVDD\tM5\t[0-9]+\t[0-9]+\t[0-9]+\t[0-9]+)} $line {\1x}}}
        loads_current loads 5mA {lmap line $lines {regsub {\t0\.005\t} $line "\t5mA\t"}}
        grid_extra_field grid wire {concat $lines [list "wire\tVDD\tM5\t0\t0\t480\t4000\tSTRIPE\textra"]}
        loads_annotation_field loads annotation {lmap line $lines {regsub {^(annotation\t[0-9]+\t[0-9]+)$} $line "\\1\t1"}}
        tech_resistance tech fast {lmap line $lines {regsub {^(routing\tM5\t.*\t)0\.46$} $line {\1fast}}}
        grid_version grid 99 {lreplace $lines 0 0 "doily-grid\t99\tdbu\t4000"}
        loads_units loads 1000 {lreplace $lines 0 0 "doily-loads\t1\tdbu\t1000"}
    }
    foreach {name file word script} $faults {
        set path [folder malformed_$name]
        file copy [l_export] $path
        set before [changes::file_text [file join $path $file]]
        edit_file [file join $path $file] $script
        expect {$before ne [changes::file_text [file join $path $file]]} "the $name fault changed nothing"
        expect_refused $path "a malformed field ($name)" $file $word
    }
}

commands::test input.unknown_record_exits_2 {
    expect_good [l_export]
    foreach {name file line} {
        grid_strap grid "strap\tVDD\tM7\t0\t0\t512\t40000"
        loads_bogus loads "bogus\tu1"
        shapes_label shapes "label\tVDD\tM6\t0\t0"
        nets_slack nets "slack\tsig0\t0.1"
    } {
        set path [folder unknown_$name]
        file copy [l_export] $path
        set channel [open [file join $path $file] a]
        puts $channel $line
        close $channel
        expect_refused $path "a '[lindex [split $line \t] 0]' record in $file" $file [lindex [split $line \t] 0]
    }
}

# digests

commands::test digest.matches_export_files {
    set result [doily digest --export [l_export]]
    expect_exit $result 0 "doily digest"
    set printed [regexp -all -inline {\m[0-9a-f]{64}\M} [dict get $result stdout]]
    lassign [changes::export_digests [l_export]] tech start
    expect {[llength $printed] == 2} "doily digest printed [llength $printed] digests: [brief $result]"
    expect {[lindex $printed 0] eq $tech} "technology digest [lindex $printed 0], sha256 of tech is $tech"
    expect {[lindex $printed 1] eq $start} "start digest [lindex $printed 1], sha256 of grid then shapes is $start"
}

# change lists

# a list that verify must accept, with the plan's rows where it kept any and else a strap and a via drawn here
proc commands::base_list {} {
    return [shared base_list {
        set plan_list ""
        catch {set plan_list [file join [mesh_plan] changes.tsv]}
        set header [changes::header_for [mesh_export] $plan_list]
        set rows {}
        if {$plan_list ne "" && [file exists $plan_list]} {
            set plan [changes::parse $plan_list]
            set header [dict get $plan header]
            set rows [dict get $plan rows]
        }
        if {[llength $rows] == 0} {
            set rows [list [changes::strap 1 1 VDD M7 {39936 0 40064 320000}] \
                [changes::via 2 1 VDD V6 40000 6592 1 1 0 0 128 128 {39936 6016 40064 7168} {39936 6016 40064 7168}]]
        }
        set path [file join [folder base_list] changes.tsv]
        file mkdir [file dirname $path]
        changes::write $path $header $rows
        set path
    }]
}

commands::test verify.plan_list_passes {
    set list [file join [mesh_plan] changes.tsv]
    expect {[file exists $list]} "doily plan wrote no changes.tsv"
    expect_exit [doily verify --export [mesh_export] --changes $list] 0 "doily verify of the plan's own list"
    set rows [llength [dict get [changes::parse $list] rows]]
    expect {$rows > 0} "the plan's list has no rows"
}

proc commands::verify_tampered {name script} {
    set base [changes::parse [base_list]]
    expect_exit [doily verify --export [mesh_export] --changes [base_list]] 0 "doily verify of the untampered list"
    set header [dict get $base header]
    set rows [dict get $base rows]
    set trailer {}
    eval $script
    set path [file join [folder verify_$name] changes.tsv]
    file mkdir [file dirname $path]
    changes::write $path $header $rows $trailer
    expect_exit [doily verify --export [mesh_export] --changes $path] 2 "doily verify of a list with $name"
}

commands::test verify.wrong_block_fails {
    verify_tampered "a wrong block name" {
        set header [lmap line $header {regsub {^block\t.*$} $line "block\tentropy_coder"}]
    }
}

commands::test verify.wrong_tech_digest_fails {
    verify_tampered "a wrong technology digest" {
        set header [lmap line $header {
            if {[string match "tech\t*" $line]} {set line "tech\t[changes::sha256 other]"}
            set line
        }]
    }
}

commands::test verify.wrong_start_digest_fails {
    verify_tampered "a wrong start digest" {
        set header [lmap line $header {
            if {[string match "start\t*" $line]} {set line "start\t[changes::sha256 older]"}
            set line
        }]
    }
}

commands::test verify.missing_end_fails {
    verify_tampered "no end line" {set trailer none}
}

commands::test verify.wrong_row_count_fails {
    verify_tampered "a wrong row count" {
        set trailer [list end [expr {[llength $rows] + 1}] [changes::sha256 [changes::row_text $rows]]]
    }
}

commands::test verify.altered_row_fails {
    verify_tampered "an altered row" {
        set trailer [list end [llength $rows] [changes::sha256 [changes::row_text $rows]]]
        set row [lindex $rows 0]
        set rows [lreplace $rows 0 0 [lreplace $row 6 6 [expr {[lindex $row 6] + 4}]]]
    }
}

commands::test verify.changed_export_fails {
    set path [folder mesh_changed]
    file copy [mesh_export] $path
    set channel [open [file join $path shapes] a]
    puts $channel [join {wire late_net M7 1000 1000 1128 9000 -} "\t"]
    close $channel
    expect_exit [doily verify --export [mesh_export] --changes [base_list]] 0 "doily verify against its own export"
    expect_exit [doily verify --export $path --changes [base_list]] 2 "doily verify against an export with a new shape"
}
