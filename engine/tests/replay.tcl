namespace eval replay {}

# a 24 um block with VDD and VSS stripes on M5 and M6 joined by bar vias, each net fed from one M6 pin, and
# cells whose pins lie on the M5 stripes
proc replay::block {block} {
    testexport::start $block {0 0 96000 96000}
    testexport::supply VDD POWER 0.7
    testexport::supply VSS GROUND 0.0
    foreach {net columns rows} {VDD {8000 24000 56000} {16000 48000 80000} VSS {16000 48000 72000} {24000 88000}} {
        foreach x $columns {
            testexport::wire $net M5 [list [expr {$x - 240}] 2000 [expr {$x + 240}] 94000]
        }
        foreach y $rows {
            testexport::wire $net M6 [list 2000 [expr {$y - 576}] 94000 [expr {$y + 576}]]
        }
        foreach x $columns {
            foreach y $rows {
                testexport::via $net stock_v5_bars V5 $x $y 1 2 240 0 96 1152 [bars $x $y] [bars $x $y]
            }
        }
    }
    testexport::pin VDD M6 {7760 15424 8240 16576}
    testexport::pin VSS M6 {71760 87424 72240 88576}

    # a VDD stripe on M7, so that an M7 edit does not change the net's top layer
    testexport::wire VDD M7 {88000 2000 88128 94000}
    foreach y {16000 48000 80000} {
        testexport::via VDD stock_v6 V6 88064 $y 1 1 0 0 128 128 [list 87960 [expr {$y - 64}] 88168 [expr {$y + 64}]] \
            [list 88000 [expr {$y - 104}] 88128 [expr {$y + 104}]]
    }

    foreach {name vdd vss y amperes} {u0 24000 16000 56000 0.002 u1 56000 48000 56000 0.002 u2 56000 72000 32000 0.001} {
        testexport::instance $name DFFHQNx1_ASAP7_75t_R [list [expr {min($vdd, $vss)}] [expr {$y - 500}] \
            [expr {max($vdd, $vss)}] [expr {$y + 500}]] $amperes cell \
            [list [list VDD M5 [pin_box $vdd $y]] [list VSS M5 [pin_box $vss $y]]]
    }
}

# landing of the stock M5 to M6 bars at a crossing, and a cell pin on an M5 stripe
proc replay::bars {x y} {
    return [list [expr {$x - 240}] [expr {$y - 576}] [expr {$x + 240}] [expr {$y + 576}]]
}

proc replay::pin_box {x y} {
    return [list [expr {$x - 240}] [expr {$y - 100}] [expr {$x + 240}] [expr {$y + 100}]]
}

# an export of the block with the shapes of a script added, written to a fresh folder
proc replay::export {name block script} {
    set path [commands::folder $name]
    replay::block $block
    eval $script
    testexport::write $path
    return $path
}

# an M5 strap between two heights and an M6 strap between two x positions, each with the stock bars at the
# given crossings
proc replay::m5_group {first group net x low high crossings {hot_spot -}} {
    set rows [list [changes::strap $first $group $net M5 [list [expr {$x - 240}] $low [expr {$x + 240}] $high] $hot_spot]]
    foreach y $crossings {
        lappend rows [changes::via [incr first] $group $net V5 $x $y 1 2 240 0 96 1152 [bars $x $y] [bars $x $y] $hot_spot]
    }
    return $rows
}

proc replay::m6_group {first group net y low high crossings {hot_spot -}} {
    set rows [list [changes::strap $first $group $net M6 [list $low [expr {$y - 576}] $high [expr {$y + 576}]] $hot_spot]]
    foreach x $crossings {
        lappend rows [changes::via [incr first] $group $net V5 $x $y 1 2 240 0 96 1152 [bars $x $y] [bars $x $y] $hot_spot]
    }
    return $rows
}

proc replay::write_list {name export rows} {
    set path [file join [commands::folder $name] changes.tsv]
    file mkdir [file dirname $path]
    changes::write $path [changes::header_for $export] $rows
    return $path
}

# two VDD stripes on M5 tied at their foot by one M6 stripe, with the pin at the foot of the right one. The
# left stripe's load reaches the pin along the foot stripe, so an M6 strap above it shares that load with the
# right stripe's foot and lifts the right stripe's load
proc replay::branch_block {block left_amperes} {
    testexport::start $block {0 0 96000 96000}
    testexport::supply VDD POWER 0.7
    testexport::supply VSS GROUND 0.0
    foreach {net columns y pin} {VDD {8000 64000} 16000 64000 VSS {16000 72000} 8000 72000} {
        testexport::wire $net M6 [list 2000 [expr {$y - 576}] 94000 [expr {$y + 576}]]
        foreach x $columns {
            testexport::wire $net M5 [list [expr {$x - 240}] 2000 [expr {$x + 240}] 94000]
            testexport::via $net stock_v5_bars V5 $x $y 1 2 240 0 96 1152 [bars $x $y] [bars $x $y]
        }
        testexport::pin $net M6 [bars $pin $y]
    }
    foreach {name vdd vss amperes} [list u0 8000 16000 $left_amperes u1 64000 72000 0.002] {
        testexport::instance $name DFFHQNx1_ASAP7_75t_R [list $vdd 91500 $vss 92500] $amperes cell \
            [list [list VDD M5 [pin_box $vdd 92000]] [list VSS M5 [pin_box $vss 92000]]]
    }
}

# reason keywords in the order of the specification's table
set replay::reasons {not_supply_net not_one_strap layout_rule blockage under_blockage critical_net not_joined dropped_strap
    too_few_joins no_gain raises_worst off_centre solve_failed}

proc replay::critical_file {name nets} {
    set path [file join [commands::folder $name] critical.tsv]
    file mkdir [file dirname $path]
    set lines [list "doily-critical\t1\tdbu\t4000"]
    foreach net $nets {lappend lines "critical\t$net"}
    set channel [open $path w]
    fconfigure $channel -translation lf
    puts $channel [join $lines "\n"]
    close $channel
    return $path
}

proc replay::run {name export list args} {
    set out [commands::folder $name]
    set result [commands::doily replay --export $export --changes $list --out $out --threads 2 {*}$args]
    return [list $out $result]
}

proc replay::expect_replayed {name export list args} {
    lassign [replay::run $name $export $list {*}$args] out result
    commands::expect_exit $result 0 "doily replay ($name)"
    return $out
}

proc replay::expect_refused {name export list what args} {
    lassign [replay::run $name $export $list {*}$args] out result
    commands::expect_exit $result 2 "doily replay of $what"
    set written [commands::output_files $out]
    commands::expect {[llength $written] == 0} "doily replay of $what wrote [join $written {, }]"
}

# group and row records of replay.tsv by identifier
proc replay::report {out} {
    set report [dict create]
    foreach record [commands::records [file join $out replay.tsv] replay] {
        set kind [lindex $record 0]
        if {$kind ni {group row}} {error "replay.tsv holds a '$kind' record"}
        dict set report $kind [lindex $record 1] [lrange $record 2 end]
    }
    return $report
}

# net, layer, outcome, reason, rows and kept rows of a group
proc replay::expect_group {report group expected} {
    commands::expect {[dict exists $report group $group]} "replay.tsv has no line for group $group"
    set actual [lrange [dict get $report group $group] 0 5]
    commands::expect {$actual eq $expected} "group $group is reported as '$actual', expected '$expected'"
}

# outcome and reason of a row, and its text where one is given
proc replay::expect_row {report id outcome reason {text ""}} {
    commands::expect {[dict exists $report row $id]} "replay.tsv has no line for row $id"
    lassign [dict get $report row $id] - actual_outcome actual_reason actual_text
    commands::expect {$actual_outcome eq $outcome && $actual_reason eq $reason} \
        "row $id is reported $actual_outcome with reason $actual_reason, expected $outcome with $reason ($actual_text)"
    if {$text ne ""} {
        commands::expect {$actual_text eq $text} "row $id is reported with the text '$actual_text', expected '$text'"
    }
}

# the counts of summary.tsv, with each reason that is not given expected at zero
proc replay::expect_counts {out groups rows reasons} {
    set seen {}
    foreach record [commands::records [file join $out summary.tsv] summary] {
        switch -- [lindex $record 0] {
            replay_groups {
                commands::expect {[lrange $record 1 end] eq $groups} "summary.tsv gives groups '[lrange $record 1 end]', expected '$groups'"
            }
            replay_rows {
                commands::expect {[lrange $record 1 end] eq $rows} "summary.tsv gives rows '[lrange $record 1 end]', expected '$rows'"
            }
            replay_reason {
                lassign $record - reason group_count row_count
                lappend seen $reason
                set expected {0 0}
                if {[dict exists $reasons $reason]} {set expected [dict get $reasons $reason]}
                commands::expect {[list $group_count $row_count] eq $expected} \
                    "summary.tsv gives $reason '$group_count $row_count', expected '$expected'"
            }
        }
    }
    commands::expect {[join $seen] eq [join $::replay::reasons]} \
        "summary.tsv gives the reasons '$seen', not those of the table in its order"
}

# every dropped row of edits.log with the text that replay.tsv gives it
proc replay::expect_log {out report} {
    set logged [dict create]
    foreach line [split [changes::file_text [file join $out edits.log]] "\n"] {
        if {[regexp {^dropped\s+(\d+)\s+group\s+(\d+):\s*(.*)$} $line - id group text]} {dict set logged $id $text}
    }
    dict for {id fields} [dict get $report row] {
        lassign $fields - outcome reason text
        if {$outcome ne "dropped"} {
            commands::expect {![dict exists $logged $id]} "edits.log gives row $id as dropped, replay.tsv as $outcome"
            continue
        }
        commands::expect {[dict exists $logged $id]} "edits.log does not give dropped row $id ($reason)"
        commands::expect {[dict get $logged $id] eq $text} "edits.log gives row $id as '[dict get $logged $id]', replay.tsv as '$text'"
    }
}

proc replay::kept_rows {out} {
    return [dict get [changes::parse [file join $out changes.tsv]] rows]
}

proc replay::shape {row} {
    return [lrange $row 0 end-2]
}

# drops of a copy of the export with the rows added to its grid
proc replay::drops_with {name export rows} {
    set list [replay::write_list ${name}_list $export $rows]
    set edited [commands::folder ${name}_export]
    changes::apply_to_export $export $edited $list
    set out [commands::folder ${name}_solve]
    commands::expect_exit [commands::doily solve --export $edited --out $out] 0 "doily solve of $name"
    return [commands::drops [file join $out drop_before.tsv]]
}

# fall of the instance that falls most, and rise of the net's worst drop, when rows are added to those kept before
proc replay::effect {name export kept added net} {
    set before [replay::drops_with ${name}_before $export $kept]
    set after [replay::drops_with ${name}_after $export [concat $kept $added]]
    set fall -1e300
    dict for {instance millivolts} [dict get $before $net] {
        set fall [expr {max($fall, $millivolts - [dict get $after $net $instance])}]
    }
    return [list $fall [expr {[commands::worst $after $net] - [commands::worst $before $net]}]]
}

# the keep rule's first two clauses hold for the rows, as a solve of the edited export shows
proc replay::expect_helps {name export kept added net} {
    lassign [replay::effect $name $export $kept $added $net] fall rise
    commands::expect {$fall > 1e-6 && $rise <= 1e-6} \
        "$name: the rows left lower no instance of $net by more than 1e-6 mV ($fall) or raise its worst by $rise mV"
}

# trimming

# an M6 strap over the three VDD M5 stripes, with a new net's M4 wire under its right crossing. The net is on the
# critical list, and at one level of reach only the V5's M5 landing meets it
commands::test replay.trimmed_group_cut_back {
    set old [replay::export replay_trim_old replay_trim {}]
    set rows [replay::m6_group 1 1 VDD 40192 7760 56240 {8000 24000 56000}]
    set list [replay::write_list replay_trim_list $old $rows]
    set out [replay::expect_replayed replay_trim_control $old $list]
    replay::expect_group [replay::report $out] 1 {VDD M6 kept - 4 4}

    set new [replay::export replay_trim_new replay_trim {
        testexport::signal_net filter_bus 0.3 0.1
        testexport::signal_wire filter_bus M4 {55600 40092 56400 40188}
    }]
    set critical [replay::critical_file replay_trim_critical filter_bus]
    set kept_rows [lreplace [lrange $rows 0 2] 0 0 [changes::strap 1 1 VDD M6 {7760 39616 24240 40768} -]]
    replay::expect_helps replay_trim_premise $new {} $kept_rows VDD
    set out [replay::expect_replayed replay_trim $new $list --critical $critical --critical-levels 1]

    # the right end moves in to the outer edge of the middle crossing's landing
    set report [replay::report $out]
    replay::expect_group $report 1 {VDD M6 trimmed - 4 3}
    replay::expect_row $report 1 trimmed cut_back "7760 39616 24240 40768"
    replay::expect_row $report 2 kept -
    replay::expect_row $report 3 kept -
    replay::expect_row $report 4 dropped critical_net
    replay::expect_counts $out {0 1 0} {2 1 1} {critical_net {0 1}}
    replay::expect_log $out $report

    # the kept list holds the new box and keeps the identifiers and the group, and it is a list of the new export
    set kept [replay::kept_rows $out]
    commands::expect {[lmap row $kept {replay::shape $row}] eq [lmap row $kept_rows {replay::shape $row}]} \
        "the kept list holds '[join [lmap row $kept {lrange $row 0 8}] { | }]'"
    set header [dict get [changes::parse [file join $out changes.tsv]] header]
    lassign [changes::export_digests $new] tech start
    foreach line [list "block\treplay_trim" "tech\t$tech" "start\t$start"] {
        commands::expect {$line in $header} "the kept list has no line '[string map {"\t" " "} $line]'"
    }
    commands::expect_exit [commands::doily verify --export $new --changes [file join $out changes.tsv]] 0 \
        "doily verify of the kept list on the new export"
}

# the new block's VDD M6 stripe at 20 um ends at 8 um, so the vias that stood on it from 8 um on join nothing
proc replay::shorten_top_stripe {} {
    set grid {}
    foreach line [dict get $testexport::records grid] {
        set fields [split $line "\t"]
        if {[lrange $fields 0 6] eq {wire VDD M6 2000 79424 94000 80576}} {
            set line [testexport::tsv wire VDD M6 2000 79424 32000 80576 STRIPE]
        }
        if {[lrange $fields 0 1] eq {via VDD} && [lindex $fields 4] > 32000 && [lindex $fields 5] == 80000} continue
        lappend grid $line
    }
    dict set testexport::records grid $grid
}

# an M7 strap at 8 um from the VDD M6 stripe at 12 um to the M6 edit of the cascade case
proc replay::m7_group {first group} {
    set rows [list [changes::strap $first $group VDD M7 {31936 47792 32064 64208} -]]
    foreach y {48000 64000} {
        lappend rows [changes::via [incr first] $group VDD V6 32000 $y 1 1 0 0 128 128 \
            [list 31896 [expr {$y - 64}] 32104 [expr {$y + 64}]] [list 31936 [expr {$y - 104}] 32064 [expr {$y + 104}]]]
    }
    return $rows
}

# an M5 strap on the track at 9.984 um, an M6 strap at 16 um whose right V5 lands on it, and an M7 strap whose
# V6 lands on the M6 strap at 8 um. The M5 strap's top crossing is lost on the new block, so it is cut back
# below the M6 strap's landing where it holds a middle crossing, and dropped where it does not. Either way the
# M6 strap loses its V5 onto it and is cut back in turn, and with the M6 strap cut back the M7 strap loses its
# V6 onto the M6 strap and is dropped
commands::test replay.cascade_up_the_stack {
    set old [replay::export replay_cascade_old replay_cascade {}]
    set new [replay::export replay_cascade_new replay_cascade {replay::shorten_top_stripe}]
    set upper [replay::m6_group 5 2 VDD 64000 7760 40176 {8000 24000 39936}]
    set upper_kept [lreplace [lrange $upper 0 2] 0 0 [changes::strap 5 2 VDD M6 {7760 63424 24240 64576} -]]

    # cut back
    set lower [replay::m5_group 1 1 VDD 39936 15424 80576 {16000 48000 80000}]
    set top [replay::m7_group 9 3]
    set list [replay::write_list replay_cascade_cut_list $old [concat $lower $upper $top]]
    set out [replay::expect_replayed replay_cascade_cut_control $old $list]
    set report [replay::report $out]
    replay::expect_group $report 1 {VDD M5 kept - 4 4}
    replay::expect_group $report 2 {VDD M6 kept - 4 4}
    replay::expect_group $report 3 {VDD M7 kept - 3 3}

    set lower_kept [lreplace [lrange $lower 0 2] 0 0 [changes::strap 1 1 VDD M5 {39696 15424 40176 48576} -]]
    replay::expect_helps replay_cascade_cut_lower $new {} $lower_kept VDD
    replay::expect_helps replay_cascade_cut_upper $new $lower_kept $upper_kept VDD
    set out [replay::expect_replayed replay_cascade_cut $new $list]
    set report [replay::report $out]
    replay::expect_group $report 1 {VDD M5 trimmed - 4 3}
    replay::expect_row $report 1 trimmed cut_back "39696 15424 40176 48576"
    replay::expect_row $report 4 dropped not_joined
    replay::expect_group $report 2 {VDD M6 trimmed - 4 3}
    replay::expect_row $report 5 trimmed cut_back "7760 63424 24240 64576"
    replay::expect_row $report 8 dropped dropped_strap
    replay::expect_group $report 3 {VDD M7 dropped too_few_joins 3 0}
    replay::expect_row $report 9 dropped too_few_joins
    replay::expect_row $report 10 dropped too_few_joins
    replay::expect_row $report 11 dropped dropped_strap
    foreach id {2 3 6 7} {replay::expect_row $report $id kept -}
    replay::expect_counts $out {0 2 1} {4 2 5} {not_joined {0 1} dropped_strap {0 2} too_few_joins {1 2}}
    replay::expect_log $out $report
    set kept [lmap row [replay::kept_rows $out] {replay::shape $row}]
    commands::expect {$kept eq [lmap row [concat $lower_kept $upper_kept] {replay::shape $row}]} \
        "the kept list holds '[join [lmap row $kept {lrange $row 0 8}] { | }]'"

    # dropped
    set lower [replay::m5_group 1 1 VDD 39936 15424 80576 {16000 80000}]
    set upper [replay::m6_group 4 2 VDD 64000 7760 40176 {8000 24000 39936}]
    set upper_kept [lreplace [lrange $upper 0 2] 0 0 [changes::strap 4 2 VDD M6 {7760 63424 24240 64576} -]]
    set list [replay::write_list replay_cascade_drop_list $old [concat $lower $upper]]
    set out [replay::expect_replayed replay_cascade_drop_control $old $list]
    set report [replay::report $out]
    replay::expect_group $report 1 {VDD M5 kept - 3 3}
    replay::expect_group $report 2 {VDD M6 kept - 4 4}

    replay::expect_helps replay_cascade_drop_upper $new {} $upper_kept VDD
    set out [replay::expect_replayed replay_cascade_drop $new $list]
    set report [replay::report $out]
    replay::expect_group $report 1 {VDD M5 dropped too_few_joins 3 0}
    replay::expect_row $report 1 dropped too_few_joins
    replay::expect_row $report 2 dropped too_few_joins
    replay::expect_row $report 3 dropped not_joined
    replay::expect_group $report 2 {VDD M6 trimmed - 4 3}
    replay::expect_row $report 4 trimmed cut_back "7760 63424 24240 64576"
    replay::expect_row $report 7 dropped dropped_strap
    replay::expect_counts $out {0 1 1} {2 1 4} {not_joined {0 1} dropped_strap {0 1} too_few_joins {1 2}}
    replay::expect_log $out $report
    set kept [lmap row [replay::kept_rows $out] {replay::shape $row}]
    commands::expect {$kept eq [lmap row $upper_kept {replay::shape $row}]} \
        "the kept list holds '[join [lmap row $kept {lrange $row 0 8}] { | }]'"
}

# keep rule

# an M6 strap over the foot of the branch block. On the old block it relieves the heavy left load, which is the
# worst. On the new block that load draws half as much and the right load is the worst, which the strap lifts
commands::test replay.harmful_group_dropped {
    set old [commands::folder replay_harm_old]
    replay::branch_block replay_harm 0.003
    testexport::write $old
    set new [commands::folder replay_harm_new]
    replay::branch_block replay_harm 0.0015
    testexport::write $new
    set rows [replay::m6_group 1 1 VDD 24064 7760 64240 {8000 64000} u0]
    set list [replay::write_list replay_harm_list $old $rows]

    lassign [replay::effect replay_harm_old_premise $old {} $rows VDD] fall rise
    commands::expect {$fall > 1e-6 && $rise < -1e-6} "on the old block the strap lowers the worst VDD drop by [expr {-$rise}] mV"
    set out [replay::expect_replayed replay_harm_control $old $list]
    replay::expect_group [replay::report $out] 1 {VDD M6 kept - 3 3}

    lassign [replay::effect replay_harm_new_premise $new {} $rows VDD] fall rise
    commands::expect {$fall > 1e-6 && $rise > 1e-6} \
        "on the new block the strap lowers an instance by $fall mV and raises the worst VDD drop by $rise mV"
    set out [replay::expect_replayed replay_harm $new $list --planning-margin 0.5]
    set report [replay::report $out]
    commands::expect {[dict get $report group 1] eq {VDD M6 dropped raises_worst 3 0 - 0}} \
        "group 1 is reported as '[dict get $report group 1]'"
    foreach id {1 2 3} {replay::expect_row $report $id dropped raises_worst}
    replay::expect_counts $out {0 0 1} {0 0 3} {raises_worst {1 3}}
    replay::expect_log $out $report
    commands::expect {[llength [replay::kept_rows $out]] == 0} "the kept list holds [llength [replay::kept_rows $out]] rows"

    # with nothing kept the drop after is the new start's, and the targets are the new start's less the margin
    set before [commands::drops [file join $out drop_before.tsv]]
    set after [commands::drops [file join $out drop_after.tsv]]
    set targets [planning::targets [file join $out changes.tsv]]
    foreach net {VDD VSS} {
        commands::expect {[commands::worst $after $net] == [commands::worst $before $net]} \
            "$net: the worst drop after the replay is [commands::worst $after $net] mV, at the start [commands::worst $before $net] mV"
        set expected [expr {0.8 * [commands::worst $before $net] - 0.5}]
        commands::expect {[commands::relative_error [dict get $targets $net] $expected] <= 1e-6} \
            "$net: the kept list's target is [dict get $targets $net] mV, 80% of the new start less 0.5 mV is $expected mV"
    }
}

# the new block's synthesis renamed the cells. The hot spot of a kept group is the new block's instance whose
# drop falls most, and its gain is that fall, since the group is judged alone
commands::test replay.hot_spots_of_new_block {
    set old [replay::export replay_names_old replay_names {}]
    set rows [replay::m6_group 1 1 VDD 40192 7760 56240 {8000 24000 56000} u2]
    set list [replay::write_list replay_names_list $old $rows]
    set new [replay::export replay_names_new replay_names {
        set renamed {}
        foreach line [dict get $testexport::records loads] {
            lappend renamed [regsub {^(instance|instance_pin)\t(u[0-9]+)\t} $line "\\1\tfilter_\\2\t"]
        }
        dict set testexport::records loads $renamed
    }]
    set out [replay::expect_replayed replay_names $new $list]

    set before [commands::drops [file join $out drop_before.tsv]]
    set after [commands::drops [file join $out drop_after.tsv]]
    set best ""
    set fall -1e300
    dict for {instance millivolts} [dict get $before VDD] {
        set change [expr {$millivolts - [dict get $after VDD $instance]}]
        if {$change > $fall} {
            set fall $change
            set best $instance
        }
    }
    commands::expect {$best eq "filter_u2"} "the drop of $best falls most, not that of the renamed cell filter_u2"
    set report [replay::report $out]
    lassign [dict get $report group 1] net layer outcome reason - - hot_spot gain
    commands::expect {$outcome eq "kept"} "group 1 is $outcome ($reason)"
    commands::expect {$hot_spot eq $best} "replay.tsv gives group 1 the hot spot $hot_spot, expected $best"
    commands::expect {[commands::relative_error [commands::number $gain "gain of group 1"] $fall] <= 1e-6} \
        "replay.tsv gives group 1 a gain of $gain mV, the fall at $best is $fall mV"
    foreach row [replay::kept_rows $out] {
        commands::expect {[lrange $row end-1 end] eq [list $hot_spot $gain]} \
            "row [lindex $row 1] of the kept list carries '[lrange $row end-1 end]', replay.tsv '$hot_spot $gain'"
    }
}

# technology

# stands in for the technology LEF that openroad writes, of which the engine sees only the digest
set replay::lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS 4000 ;\nEND UNITS\n\
MANUFACTURINGGRID 0.001 ;\nLAYER M6\n  TYPE ROUTING ;\n  DIRECTION HORIZONTAL ;\n  PITCH 0.064 ;\n  WIDTH 0.032 ;\n\
  SPACING 0.032 ;\nEND M6\nEND LIBRARY\n"

# the technology inputs digest of an export, from the LEF text and the resistance of every routing and then
# every cut record of its tech file
proc replay::tech_inputs {folder lef} {
    set routing ""
    set cuts ""
    foreach line [split [changes::file_text [file join $folder tech]] "\n"] {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            routing {append routing "resistance [lindex $fields 1] [lindex $fields end]\n"}
            cut {append cuts "resistance [lindex $fields 1] [lindex $fields end]\n"}
        }
    }
    return [changes::sha256 "$lef$routing$cuts"]
}

# the record written after the manufacturing grid, as the current grid layer writes it
proc replay::stamp {folder digest} {
    commands::edit_file [file join $folder tech] [format {
        set stamped {}
        foreach line $lines {
            lappend stamped $line
            if {[string match "manufacturing_grid\t*" $line]} {lappend stamped "tech_inputs\t%s"}
        }
        set stamped
    } $digest]
}

proc replay::copy_export {source target {files {tech grid loads shapes nets tracks}}} {
    file delete -force $target
    file mkdir $target
    foreach name $files {file copy [file join $source $name] [file join $target $name]}
    return $target
}

proc replay::header_value {list_path keyword} {
    foreach line [dict get [changes::parse $list_path] header] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq $keyword} {return [lindex $fields 1]}
    }
    return ""
}

# an export of the current grid layer and the list that replay writes of the trimming case's strap on it
proc replay::stamped {} {
    return [commands::shared replay_stamped {
        set export [replay::export replay_tech_first replay_tech {}]
        set digest [replay::tech_inputs $export $::replay::lef]
        replay::stamp $export $digest
        set rows [replay::m6_group 1 1 VDD 40192 7760 56240 {8000 24000 56000}]
        set out [replay::expect_replayed replay_tech_first_out $export [replay::write_list replay_tech_first_list $export $rows]]
        set list [file join $out changes.tsv]
        commands::expect {[replay::header_value $list tech_inputs] eq $digest} \
            "the list that replay wrote on an export with a technology inputs digest carries '[replay::header_value $list tech_inputs]'"
        list $export $list $digest
    }]
}

# an exporter change adds a tech record for a rule that it lacked, which leaves the technology inputs alone
commands::test replay.same_technology_new_tech_text {
    lassign [replay::stamped] first list digest
    set second [replay::export replay_tech_second replay_tech {}]
    set channel [open [file join $second tech] a]
    puts $channel [testexport::tsv eol M4 120 100 120]
    close $channel
    commands::expect {[replay::tech_inputs $second $::replay::lef] eq $digest} "the added record changed the technology inputs"
    replay::stamp $second $digest
    commands::expect {[lindex [changes::export_digests $first] 0] ne [lindex [changes::export_digests $second] 0]} \
        "the two tech files have the same digest"

    set result [commands::doily digest --export $second]
    commands::expect_exit $result 0 "doily digest"
    commands::expect {[regexp -line "^tech_inputs\\s+$digest\$" [dict get $result stdout]]} \
        "doily digest does not print the technology inputs digest: [commands::brief $result]"
    commands::expect_exit [commands::doily verify --export $second --changes $list] 2 \
        "doily verify, which keeps the tech file digest check, of the list on the new tech text"

    set out [replay::expect_replayed replay_tech_second_out $second $list]
    replay::expect_group [replay::report $out] 1 {VDD M6 kept - 4 4}
    set kept [file join $out changes.tsv]
    commands::expect {[replay::header_value $kept tech] eq [lindex [changes::export_digests $second] 0]} \
        "the kept list carries the tech digest [replay::header_value $kept tech], not the new export's"
    commands::expect {[replay::header_value $kept tech_inputs] eq $digest} \
        "the kept list carries the technology inputs digest '[replay::header_value $kept tech_inputs]'"
}

# another technology LEF, another M6 sheet resistance, another V5 cut resistance
commands::test replay.other_technology_refused {
    lassign [replay::stamped] first list digest
    set other_lef [string map {"SPACING 0.032" "SPACING 0.040"} $::replay::lef]
    set path [replay::copy_export $first [commands::folder replay_tech_other_lef]]
    commands::edit_file [file join $path tech] [format {
        lmap line $lines {regsub {^tech_inputs\t.*$} $line "tech_inputs\t%s"}
    } [replay::tech_inputs $path $other_lef]]
    set cases [list lef $path]

    foreach {name layer value} {m6_resistance M6 0.39 v5_resistance V5 12.0} {
        set path [replay::export replay_tech_$name replay_tech [list testexport::set_resistance $layer $value]]
        replay::stamp $path [replay::tech_inputs $path $::replay::lef]
        lappend cases $name $path
    }
    foreach {name path} $cases {
        set other [lindex [regexp -inline -line {^tech_inputs\t(.*)$} [changes::file_text [file join $path tech]]] 1]
        commands::expect {$other ne "" && $other ne $digest} "the $name case keeps the technology inputs digest"
        replay::expect_refused replay_tech_${name}_out $path $list "a list of another technology ($name)"
    }
}

# a list of release 1.0 carries no technology inputs digest, and its tech digest is that of a tech file without
# the record
commands::test replay.origin_for_list_without_tech_inputs {
    set first [replay::export replay_origin_first replay_origin {}]
    set rows [replay::m6_group 1 1 VDD 40192 7760 56240 {8000 24000 56000}]
    set list [replay::write_list replay_origin_list $first $rows]
    commands::expect {[replay::header_value $list tech_inputs] eq ""} "the release 1.0 list carries a technology inputs digest"
    set digest [replay::tech_inputs $first $::replay::lef]

    # the new block with a new net beside the grid, exported by the current grid layer
    set new [replay::export replay_origin_new replay_origin {
        testexport::signal_net filter_bus 0.3 0.1
        testexport::signal_wire filter_bus M4 {30000 84108 50000 84204}
    }]
    set unstamped [replay::copy_export $new [commands::folder replay_origin_new_unstamped]]
    replay::stamp $new $digest

    # the first database exported again, with its tech, grid and shapes files alone
    set origin [replay::copy_export $first [commands::folder replay_origin_match] {tech grid shapes}]
    replay::stamp $origin $digest

    # as release 1.0 checked it, on an export whose tech file is the list's own and refused on the new one
    set out [replay::expect_replayed replay_origin_unstamped_out $unstamped $list]
    replay::expect_group [replay::report $out] 1 {VDD M6 kept - 4 4}
    replay::expect_refused replay_origin_none_out $new $list "a list without a technology inputs digest and no --origin"

    set out [replay::expect_replayed replay_origin_match_out $new $list --origin $origin]
    replay::expect_group [replay::report $out] 1 {VDD M6 kept - 4 4}
    set kept [file join $out changes.tsv]
    commands::expect {[replay::header_value $kept tech_inputs] eq $digest} \
        "the kept list carries the technology inputs digest '[replay::header_value $kept tech_inputs]'"

    # an origin of another database, and one of the same database with another technology
    set elsewhere [replay::copy_export $new [commands::folder replay_origin_elsewhere] {tech grid shapes}]
    replay::expect_refused replay_origin_elsewhere_out $new $list "a list with the origin of another database" --origin $elsewhere
    set other [replay::copy_export $first [commands::folder replay_origin_other_technology] {tech grid shapes}]
    replay::stamp $other [replay::tech_inputs $other [string map {"WIDTH 0.032" "WIDTH 0.036"} $::replay::lef]]
    replay::expect_refused replay_origin_other_out $new $list "a list with the origin of another technology" --origin $other

    # a list with the digest takes no origin, and either refusal code is taken since none is documented
    lassign [replay::run replay_origin_stamped_out $new $kept --origin $origin] out result
    set what "doily replay of a list with a technology inputs digest and --origin"
    commands::expect {[dict get $result code] in {1 2}} "$what gave [commands::brief $result]"
    set written [commands::output_files $out]
    commands::expect {[llength $written] == 0} "$what wrote [join $written {, }]"
}
