namespace eval blocked {}

# the macro block of the rule tests with the shapes of a script added, written to a fresh folder
proc blocked::export {name script} {
    set path [commands::folder $name]
    rules::block
    eval $script
    testexport::write $path
    return $path
}

# a minimum-width VDD strap on M6 over the macro, from the first to the last of the given M5 stripes, with one
# V5 cut turned along it at each stripe. Every M5 landing lies inside its stripe
proc blocked::crossing_group {first group y columns} {
    set low [expr {$y - 64}]
    set high [expr {$y + 64}]
    set strap [list [expr {[lindex $columns 0] - 240}] $low [expr {[lindex $columns end] + 240}] $high]
    set rows [list [changes::strap $first $group VDD M6 $strap -]]
    foreach x $columns {
        set landing [list [expr {$x - 240}] $low [expr {$x + 240}] $high]
        lappend rows [changes::via [incr first] $group VDD V5 $x $y 1 1 0 0 128 96 $landing $landing -]
    }
    return $rows
}

# a VDD strap on the M5 track at the given x from the VDD M6 stripe at 4 um to the one at 16 um, with the stock
# bars at each end and, where a height is given, a V4 down to the macro's VDD bar there
proc blocked::m5_group {first group x {v4_y ""}} {
    set rows [list [changes::strap $first $group VDD M5 [list [expr {$x - 240}] 15424 [expr {$x + 240}] 64576] -]]
    foreach y {16000 64000} {
        set landing [list [expr {$x - 240}] [expr {$y - 576}] [expr {$x + 240}] [expr {$y + 576}]]
        lappend rows [changes::via [incr first] $group VDD V5 $x $y 1 2 240 0 96 1152 $landing $landing -]
    }
    if {$v4_y ne ""} {
        lappend rows [changes::via [incr first] $group VDD V4 $x $v4_y 1 1 0 0 96 96 \
            [list [expr {$x - 144}] [expr {$v4_y - 144}] [expr {$x + 144}] [expr {$v4_y + 144}]] \
            [list [expr {$x - 240}] [expr {$v4_y - 144}] [expr {$x + 240}] [expr {$v4_y + 144}]] -]
    }
    return $rows
}

# the trimmed crossing group, cut back to the outer edge of the 13 um landing
proc blocked::crossing_cut_back {first group y} {
    set rows [crossing_group $first $group $y {8000 52000 64000}]
    return [lreplace [lrange $rows 0 2] 0 0 [changes::strap $first $group VDD M6 [list 7760 [expr {$y - 64}] 52240 [expr {$y + 64}]] -]]
}

# the three groups of the counting case: the crossing group at 7.488 um, a strap at 9.984 um and a strap at
# 12.48 um with its V4 onto the macro's VDD bar at 6 um
proc blocked::three_groups {} {
    return [concat [crossing_group 1 1 29952 {8000 52000 64000}] [m5_group 5 2 39936] [m5_group 8 3 49920 24000]]
}

# the counts of summary.tsv, with each reason that is not given expected at zero. A reason that is given must have
# its line. The table's other reasons must come in their order and under_blockage at most once, because its place
# in the table is not fixed here
proc blocked::expect_counts {out groups rows reasons} {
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
    foreach reason [dict keys $reasons] {
        commands::expect {$reason in $seen} "summary.tsv has no replay_reason line for $reason (it gives '$seen')"
    }
    set count [llength [lsearch -all -exact $seen under_blockage]]
    commands::expect {$count <= 1} "summary.tsv gives under_blockage $count times"
    set others [lsearch -all -inline -not -exact $seen under_blockage]
    set table [lsearch -all -inline -not -exact $::replay::reasons under_blockage]
    commands::expect {$others eq $table} "summary.tsv gives the reasons '$seen', not those of the table in its order"
}

proc blocked::expect_kept {out rows} {
    set kept [lmap row [replay::kept_rows $out] {replay::shape $row}]
    commands::expect {$kept eq [lmap row $rows {replay::shape $row}]} \
        "the kept list holds '[join [lmap row $kept {lrange $row 0 8}] { | }]'"
}

# every group of a list replayed on an export kept whole
proc blocked::expect_unchanged {name export list rows} {
    set out [replay::expect_replayed $name $export $list]
    set report [replay::report $out]
    set groups [dict create]
    foreach row $rows {dict incr groups [lindex $row 2]}
    dict for {group count} $groups {
        commands::expect {[dict exists $report group $group]} "$name: replay.tsv has no line for group $group"
        lassign [dict get $report group $group] net layer outcome reason total kept
        commands::expect {$outcome eq "kept" && $total == $count && $kept == $count} \
            "$name: group $group is reported $outcome ($reason) with $kept of $total rows kept, expected all $count"
    }
    foreach row $rows {replay::expect_row $report [lindex $row 1] kept -}
    blocked::expect_counts $out [list [dict size $groups] 0 0] [list [llength $rows] 0 0] {}
    replay::expect_log $out $report
    blocked::expect_kept $out $rows
}

# a landing inside its own net's stripe

# the right V5 of the crossing group lands on the VDD stripe at 16 um, and the new block has a routing blockage on
# M5 over that spot, or one 0.012 um above the landing, inside any spacing of the layer
commands::test replay.blockage_over_stripe_landing {
    set old [blocked::export blocked_stripe_old {}]
    set rows [blocked::crossing_group 1 1 29952 {8000 52000 64000}]
    set list [replay::write_list blocked_stripe_list $old $rows]
    blocked::expect_unchanged blocked_stripe_control $old $list $rows

    set kept_rows [blocked::crossing_cut_back 1 1 29952]
    foreach {name box} {over {63600 29000 64400 31000} beside {63600 30064 64400 31000}} {
        set new [blocked::export blocked_stripe_${name}_new [list testexport::blockage M5 $box]]
        replay::expect_helps blocked_stripe_${name}_premise $new {} $kept_rows VDD
        set out [replay::expect_replayed blocked_stripe_$name $new $list]
        set report [replay::report $out]
        replay::expect_group $report 1 {VDD M6 trimmed - 4 3}
        replay::expect_row $report 1 trimmed cut_back "7760 29888 52240 30016"
        replay::expect_row $report 2 kept -
        replay::expect_row $report 3 kept -
        replay::expect_row $report 4 dropped under_blockage
        blocked::expect_counts $out {0 1 0} {2 1 1} {under_blockage {0 1}}
        replay::expect_log $out $report
        blocked::expect_kept $out $kept_rows
    }
}

# the new block's macro obstructs M5 as well, over the middle V5's landing on the VDD stripe at 13 um. The macro's
# supply pins lie on M4, so the landing is on none of them
commands::test replay.obstruction_over_stripe_landing {
    set old [blocked::export blocked_macro_old {}]
    set rows [blocked::crossing_group 1 1 29952 {8000 52000 64000}]
    set list [replay::write_list blocked_macro_list $old $rows]
    blocked::expect_unchanged blocked_macro_control $old $list $rows

    set new [blocked::export blocked_macro_new {testexport::obstruction ram0 M5 {48000 20000 60000 36000}}]
    set kept_rows [lreplace $rows 2 2]
    replay::expect_helps blocked_macro_premise $new {} $kept_rows VDD
    set out [replay::expect_replayed blocked_macro $new $list]

    # both outer connections are left, so the strap keeps its ends
    set report [replay::report $out]
    replay::expect_group $report 1 {VDD M6 trimmed - 4 3}
    replay::expect_row $report 1 kept -
    replay::expect_row $report 2 kept -
    replay::expect_row $report 3 dropped under_blockage
    replay::expect_row $report 4 kept -
    blocked::expect_counts $out {0 1 0} {3 0 1} {under_blockage {0 1}}
    replay::expect_log $out $report
    blocked::expect_kept $out $kept_rows
}

# a landing on a macro's supply pin

# the V4's pad lies on the macro's VDD bar under the macro's own M1 to M4 obstruction. The new block adds a
# signal net elsewhere, so that its start digest differs
commands::test replay.obstruction_over_macro_pin_exempt {
    set old [blocked::export blocked_pin_old {}]
    set rows [blocked::m5_group 1 1 49920 24000]
    set list [replay::write_list blocked_pin_list $old $rows]
    blocked::expect_unchanged blocked_pin_control $old $list $rows

    set new [blocked::export blocked_pin_new {
        testexport::signal_net filter_bus 0.3 0.1
        testexport::signal_wire filter_bus M4 {20000 70092 40000 70188}
    }]
    blocked::expect_unchanged blocked_pin $new $list $rows
}

# a routing blockage of the new block on M4 over the V4's pad on the macro's VDD bar
commands::test replay.blockage_over_macro_pin {
    set old [blocked::export blocked_pin_blockage_old {}]
    set rows [blocked::m5_group 1 1 49920 24000]
    set list [replay::write_list blocked_pin_blockage_list $old $rows]
    blocked::expect_unchanged blocked_pin_blockage_control $old $list $rows

    set new [blocked::export blocked_pin_blockage_new {testexport::blockage M4 {49600 23700 50240 24300}}]
    set kept_rows [lrange $rows 0 2]
    replay::expect_helps blocked_pin_blockage_premise $new {} $kept_rows VDD
    set out [replay::expect_replayed blocked_pin_blockage $new $list]
    set report [replay::report $out]
    replay::expect_group $report 1 {VDD M5 trimmed - 4 3}
    foreach id {1 2 3} {replay::expect_row $report $id kept -}
    replay::expect_row $report 4 dropped under_blockage
    blocked::expect_counts $out {0 1 0} {3 0 1} {under_blockage {0 1}}
    replay::expect_log $out $report
    blocked::expect_kept $out $kept_rows
}

# a strap outside its own net's metal

# a routing blockage on M5 across the strap at 9.984 um, 3 um from the nearest VDD stripe
commands::test replay.blockage_across_strap {
    set old [blocked::export blocked_strap_old {}]
    set rows [blocked::m5_group 1 1 39936]
    set list [replay::write_list blocked_strap_list $old $rows]
    blocked::expect_unchanged blocked_strap_control $old $list $rows

    set new [blocked::export blocked_strap_new {testexport::blockage M5 {39000 30000 41000 32000}}]
    set out [replay::expect_replayed blocked_strap $new $list]
    set report [replay::report $out]
    replay::expect_group $report 1 {VDD M5 dropped blockage 3 0}
    foreach id {1 2 3} {replay::expect_row $report $id dropped blockage}
    blocked::expect_counts $out {0 0 1} {0 0 3} {blockage {1 3}}
    replay::expect_log $out $report
    blocked::expect_kept $out {}
}

# no blockage near the list

# the three groups of the counting case on their own export, and on one whose blockages and obstruction cover stock
# metal away from every shape of the list: the VDD stripe at 16 um 0.25 um above the crossing group's landing and
# again at 12.5 um, the macro's VSS bar, and the macro's right side on M5
commands::test replay.blockage_clear_of_list {
    set old [blocked::export blocked_clear_old {}]
    set rows [blocked::three_groups]
    set list [replay::write_list blocked_clear_list $old $rows]
    blocked::expect_unchanged blocked_clear_control $old $list $rows

    set new [blocked::export blocked_clear_new {
        testexport::blockage M5 {63600 31016 64400 32000}
        testexport::blockage M5 {63600 50000 64400 52000}
        testexport::blockage M4 {57000 27700 58000 28300}
        testexport::obstruction ram0 M5 {56500 20000 60000 36000}
    }]
    blocked::expect_unchanged blocked_clear $new $list $rows
}

# reason counts

# the crossing group loses its right V5 to a blockage over its landing on the stripe, and the cut-back strap clears
# an M6 blockage that the listed strap crosses. The strap at 9.984 um crosses a blockage and is dropped, and the
# strap at 12.48 um loses its V4 to a blockage over the macro's VDD bar
commands::test replay.reason_counts_under_blockage {
    set old [blocked::export blocked_counts_old {}]
    set rows [blocked::three_groups]
    set list [replay::write_list blocked_counts_list $old $rows]

    set new [blocked::export blocked_counts_new {
        testexport::blockage M5 {63600 29000 64400 31000}
        testexport::blockage M6 {58000 29000 60000 31000}
        testexport::blockage M5 {39000 40000 41000 42000}
        testexport::blockage M4 {49600 23700 50240 24300}
    }]
    set crossing_kept [blocked::crossing_cut_back 1 1 29952]
    set macro_kept [lrange $rows 7 9]
    replay::expect_helps blocked_counts_crossing $new {} $crossing_kept VDD
    replay::expect_helps blocked_counts_macro $new $crossing_kept $macro_kept VDD
    set out [replay::expect_replayed blocked_counts $new $list]

    set report [replay::report $out]
    replay::expect_group $report 1 {VDD M6 trimmed - 4 3}
    replay::expect_row $report 1 trimmed cut_back "7760 29888 52240 30016"
    replay::expect_row $report 4 dropped under_blockage
    replay::expect_group $report 2 {VDD M5 dropped blockage 3 0}
    foreach id {5 6 7} {replay::expect_row $report $id dropped blockage}
    replay::expect_group $report 3 {VDD M5 trimmed - 4 3}
    replay::expect_row $report 11 dropped under_blockage
    foreach id {2 3 8 9 10} {replay::expect_row $report $id kept -}
    blocked::expect_counts $out {0 2 1} {5 1 5} {under_blockage {0 2} blockage {1 3}}
    replay::expect_log $out $report
    blocked::expect_kept $out [concat $crossing_kept $macro_kept]
    commands::expect_exit [commands::doily verify --export $new --changes [file join $out changes.tsv]] 0 \
        "doily verify of the kept list on the new export"
}
