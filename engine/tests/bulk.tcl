namespace eval bulk {
    variable tile 160000
}

# a 120 by 40 um pin-fed mesh, three 40 um tiles, with targets well below three quarters of the start's
# worst drop on both nets
proc bulk::export {} {
    return [commands::shared bulk_export {
        set path [commands::folder bulk_export]
        testexport::mesh_grid bulk_mesh 120 40
        testexport::write $path
        set path
    }]
}

proc bulk::plan {name args} {
    return [commands::shared bulk_plan_$name {
        set out [commands::folder bulk_plan_$name]
        set result [commands::doily plan --export [bulk::export] --out $out --threads 2 {*}$args]
        commands::expect_exit $result 0 "doily plan $name"
        set channel [open [file join $out stdout.txt] w]
        puts -nonewline $channel [dict get $result stdout]
        close $channel
        set out
    }]
}

proc bulk::deep_plan {} {
    return [bulk::plan deep --layers M5,M6 --baseline VDD=8.6,VSS=7.6]
}

# the batch lines of the bulk stage, each as net, column, row, level, half, before, after, target, groups, kept
proc bulk::batches {out} {
    set lines {}
    foreach line [split [changes::file_text [file join $out stdout.txt]] "\n"] {
        if {![string match "net * tile *" $line]} continue
        if {![regexp {^net (\S+) tile (\d+),(\d+) level (\d+)( low half| high half)?: ([0-9.]+) to ([0-9.]+) mV against ([0-9.]+), (\d+) groups (kept|not kept), [0-9]+ s$} \
                $line - net column row level half before after target groups kept]} {
            error "batch line '$line' does not parse"
        }
        lappend lines [list $net $column $row $level [string trim $half] $before $after $target $groups [expr {$kept eq "kept"}]]
    }
    return $lines
}

# worst drop of each net in each 40 um tile, by the centre of each instance
proc bulk::tile_worst {drop_path} {
    variable tile
    set worst [dict create]
    foreach record [commands::records $drop_path drop] {
        lassign $record - name net x y millivolts
        set key [list $net [expr {$x / $tile}] [expr {$y / $tile}]]
        if {![dict exists $worst $key] || $millivolts > [dict get $worst $key]} {dict set worst $key $millivolts}
    }
    return $worst
}

# "The bulk stage runs on each net whose target level lies below 75% of its start's worst drop."
commands::test bulk.runs_only_below_three_quarters {
    set out [bulk::deep_plan]
    commands::expect {[llength [bulk::batches $out]] > 0} "the plan with targets below 75% of the start printed no bulk batch"
    set shallow [bulk::plan shallow --layers M5,M6 --baseline VDD=10.4,VSS=10.1]
    set targets [planning::targets [file join $shallow changes.tsv]]
    set before [commands::drops [file join $shallow drop_before.tsv]]
    foreach net {VDD VSS} {
        commands::expect {[dict get $targets $net] >= 0.75 * [commands::worst $before $net]} \
            "$net: the shallow case's target [dict get $targets $net] mV lies below 75% of the start"
    }
    commands::expect {[llength [bulk::batches $shallow]] == 0} "a plan with targets above 75% of the start ran the bulk stage"
}

# "Level 0 serves first the tile whose worst drop lies furthest above its net's target, in proportion to the
# target, over both nets"; the levels follow in order
commands::test bulk.hottest_tile_first {
    set out [bulk::deep_plan]
    set batches [bulk::batches $out]
    set targets [planning::targets [file join $out changes.tsv]]
    set best {}
    dict for {key millivolts} [bulk::tile_worst [file join $out drop_before.tsv]] {
        lassign $key net column row
        set excess [expr {($millivolts - [dict get $targets $net]) / [dict get $targets $net]}]
        if {$best eq "" || $excess > [lindex $best 0]} {set best [list $excess $net $column $row $millivolts]}
    }
    lassign $best - net column row millivolts
    lassign [lindex $batches 0] first_net first_column first_row first_level - first_before
    commands::expect {$first_level == 0 && [list $first_net $first_column $first_row] eq [list $net $column $row]} \
        "the first batch serves $first_net tile $first_column,$first_row at level $first_level, not $net tile $column,$row"
    commands::expect {abs($first_before - $millivolts) <= 1e-3} \
        "the first batch starts from $first_before mV, the tile's worst is $millivolts mV"
    set level 0
    foreach batch $batches {
        commands::expect {[lindex $batch 3] >= $level} "a batch of level [lindex $batch 3] follows one of level $level"
        set level [lindex $batch 3]
    }
}

# "A batch is kept when the tile's worst drop falls": every kept batch lowers its tile, and the groups of the
# kept batches come first in the list, each strap inside its tile and serving an instance of that tile
commands::test bulk.kept_batches_lie_in_their_tile {
    set out [bulk::deep_plan]
    set places [keep::places [file join $out drop_before.tsv]]
    set count 0
    set tiles {}
    foreach batch [bulk::batches $out] {
        lassign $batch net column row level half before after target groups kept
        if {!$kept} continue
        commands::expect {$after < $before} "$net tile $column,$row level $level is kept while its worst goes from $before to $after mV"
        for {set k 0} {$k < $groups} {incr k} {lappend tiles [list $net $column $row]}
        incr count $groups
    }
    commands::expect {$count > 0} "no bulk batch was kept"
    set index 0
    dict for {group rows} [planning::groups [file join $out changes.tsv]] {
        if {$index >= $count} break
        lassign [lindex $tiles $index] net column row
        incr index
        set x1 [expr {$column * $bulk::tile}]
        set y1 [expr {$row * $bulk::tile}]
        foreach row_fields $rows {
            if {[lindex $row_fields 0] ne "strap"} continue
            lassign [lrange $row_fields 5 8] sx1 sy1 sx2 sy2
            commands::expect {[lindex $row_fields 3] eq $net} "group $group is on [lindex $row_fields 3], its batch on $net"
            set cx [expr {($sx1 + $sx2) / 2}]
            set cy [expr {($sy1 + $sy2) / 2}]
            set inside [expr {$cx >= $x1 && $cx < $x1 + $bulk::tile && $cy >= $y1 && $cy < $y1 + $bulk::tile}]
            if {$sx2 - $sx1 > $sy2 - $sy1} {
                set inside [expr {$inside && $sx1 >= $x1 && $sx2 <= $x1 + $bulk::tile}]
            } else {
                set inside [expr {$inside && $sy1 >= $y1 && $sy2 <= $y1 + $bulk::tile}]
            }
            commands::expect {$inside} "group $group's strap $sx1 $sy1 $sx2 $sy2 leaves tile $column,$row"
        }
        set hot_spot [lindex $rows 0 end-1]
        lassign [dict get $places $net $hot_spot] hx hy
        commands::expect {$hx / $bulk::tile == $column && $hy / $bulk::tile == $row} \
            "group $group serves $hot_spot, which lies outside tile $column,$row"
    }
}

# "the final grid is solved once more": the drops written after the plan are those of a fresh solve of the
# export with the list's rows added
commands::test bulk.final_solve_matches_edited_export {
    set out [bulk::deep_plan]
    set edited [commands::folder bulk_edited]
    changes::apply_to_export [bulk::export] $edited [file join $out changes.tsv]
    set solved [commands::folder bulk_edited_solve]
    commands::expect_exit [commands::doily solve --export $edited --out $solved] 0 "doily solve of the edited mesh"
    set planned [commands::drops [file join $out drop_after.tsv]]
    set confirmed [commands::drops [file join $solved drop_before.tsv]]
    set targets [planning::targets [file join $out changes.tsv]]
    foreach net {VDD VSS} {
        set expected [commands::worst $confirmed $net]
        set actual [commands::worst $planned $net]
        commands::expect {[commands::relative_error $actual $expected] <= 1e-4} \
            "$net: drop_after.tsv worst $actual mV, solve of the edited export $expected mV"
        commands::expect {$actual <= [dict get $targets $net]} "$net: the plan ends at $actual mV, above its target"
    }
}

# "M7 may be among the planning layers"; with no stripe of its own it takes the coarse pitch of M5 and M6
commands::test bulk.m7_among_planning_layers {
    set out [bulk::plan m7 --layers M5,M6,M7 --baseline VDD=8.6,VSS=7.6]
    commands::expect {[llength [bulk::batches $out]] > 0} "no bulk batch with M7 among the layers"
    set layers {}
    foreach row [dict get [changes::parse [file join $out changes.tsv]] rows] {
        if {[lindex $row 0] eq "strap"} {dict incr layers [lindex $row 4]}
    }
    commands::expect {[dict exists $layers M7]} "no M7 strap was kept ([join $layers { }])"
}

# "Groups of the bulk stage keep clear of critical nets as any edit does." A signal net gets wires on the
# tracks beside some of the narrow M5 straps of the deep plan, where the bulk stage lays its lines again. Each
# wire ends where its strap ends, since a narrow line end beside the other would break the end-of-line rule
proc bulk::critical_export {} {
    return [commands::shared bulk_critical_export {
        set path [commands::folder bulk_critical_export]
        set planned {}
        foreach row [dict get [changes::parse [file join [bulk::deep_plan] changes.tsv]] rows] {
            lassign $row kind - - - layer x1 y1 x2 y2
            if {$kind eq "strap" && $layer eq "M5" && $x2 - $x1 == 96} {lappend planned [list $x1 $y1 $x2 $y2]}
        }
        testexport::mesh_grid bulk_mesh 120 40
        testexport::signal_net bulk_bus 0.5 0.5
        set wires {}
        foreach strap [lsort -unique $planned] {
            lassign $strap x1 y1 x2 y2
            set x [expr {($x1 + $x2) / 2 + 192 - 48}]
            set clear 1
            foreach {- column} [dict get $testexport::mesh columns] {
                if {abs($column - $x) < 700} {set clear 0}
            }
            foreach other $wires {
                if {abs([lindex $other 0] - $x) < 400} {set clear 0}
            }
            if {!$clear} continue
            set box [list $x $y1 [expr {$x + 96}] $y2]
            testexport::signal_wire bulk_bus M5 $box
            lappend wires $box
            if {[llength $wires] >= 30} break
        }
        if {[llength $wires] < 5} {error "only [llength $wires] wires beside narrow M5 straps"}
        testexport::write $path
        set path
    }]
}

proc bulk::beside {out} {
    set wires {}
    foreach line [split [changes::file_text [file join [bulk::critical_export] shapes]] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "wire" && [lindex $fields 1] eq "bulk_bus"} {lappend wires [lrange $fields 3 6]}
    }
    set found 0
    foreach row [dict get [changes::parse [file join $out changes.tsv]] rows] {
        if {[lindex $row 0] ne "strap" || [lindex $row 4] ne "M5"} continue
        lassign [lrange $row 5 8] x1 y1 x2 y2
        foreach wire $wires {
            lassign $wire wx1 wy1 wx2 wy2
            if {max($wx1 - $x2, $x1 - $wx2) < 192 && max($wy1 - $y2, $y1 - $wy2) < 96} {
                incr found
                break
            }
        }
    }
    return $found
}

commands::test bulk.keeps_clear_of_critical_nets {
    foreach {name options} [list plain {} named [list --critical [critical::list_file bulk_critical [list "critical\tbulk_bus"]]]] {
        set out [commands::folder bulk_critical_$name]
        set result [commands::doily plan --export [bulk::critical_export] --out $out --threads 2 --layers M5,M6 \
            --baseline VDD=8.6,VSS=7.6 {*}$options]
        commands::expect_exit $result 0 "doily plan $name"
        dict set found $name [bulk::beside $out]
    }
    commands::expect {[dict get $found plain] > 0} "no M5 strap lies beside bulk_bus without --critical, so the case is vacuous"
    commands::expect {[dict get $found named] == 0} "[dict get $found named] M5 straps lie beside the critical bulk_bus"
}

# "The bulk stage skips banned straps and vias as the greedy stage does": a replan with groups of the first
# list banned places no strap on a banned strap and no via where a banned via stood
commands::test bulk.banned_groups_stay_out {
    set first [bulk::deep_plan]
    set groups [planning::groups [file join $first changes.tsv]]
    set banned [lrange [dict keys $groups] 0 4]
    set list [file join [commands::folder bulk_banned_list] banned.tsv]
    file mkdir [file dirname $list]
    set channel [open $list w]
    foreach group $banned {puts $channel "banned\t$group"}
    close $channel
    set out [commands::folder bulk_banned_plan]
    set result [commands::doily plan --export [bulk::export] --out $out --threads 2 --layers M5,M6 \
        --baseline VDD=8.6,VSS=7.6 --banned $list --previous [file join $first changes.tsv]]
    commands::expect_exit $result 0 "doily plan with banned groups"
    set straps {}
    set vias {}
    foreach group $banned {
        foreach row [dict get $groups $group] {
            if {[lindex $row 0] eq "strap"} {lappend straps [lrange $row 4 8]} else {lappend vias [lrange $row 4 6]}
        }
    }
    foreach row [dict get [changes::parse [file join $out changes.tsv]] rows] {
        if {[lindex $row 0] eq "strap"} {
            lassign [lrange $row 4 8] layer x1 y1 x2 y2
            foreach strap $straps {
                lassign $strap banned_layer bx1 by1 bx2 by2
                commands::expect {$layer ne $banned_layer || $x2 < $bx1 || $bx2 < $x1 || $y2 < $by1 || $by2 < $y1} \
                    "strap [lindex $row 1] touches the banned strap $strap"
            }
        } else {
            commands::expect {[lrange $row 4 6] ni $vias} "via [lindex $row 1] stands where a banned via stood"
        }
    }
}
