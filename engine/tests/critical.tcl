namespace eval critical {}

# a 40 um mesh planned on M7 alone, M7 blocked but for a 10 um window around one heavy load, with the wires of
# a signal net on every third track of the window. As in the keep-rule case of a clock net there, no strap
# fits beside them, and only the reason of the load tells a critical net from any other
proc critical::export {} {
    return [commands::shared critical_export {
        set path [commands::folder critical_export]
        testexport::mesh_grid critical_bus 40 40
        planning::add_load $testexport::mesh loaded 125840 128000 0.0004
        set window {108000 108000 148000 148000}
        keep::open_only M7 {0 0 160000 160000} [list $window]
        testexport::signal_net quiet_bus 0.5 0.5
        testexport::signal_net other_bus 0.5 0.5
        lassign $window x1 y1 x2 y2
        for {set track [expr {$x1 / 256 + 1}]} {$track * 256 + 64 <= $x2} {incr track 3} {
            set x [expr {$track * 256}]
            testexport::signal_wire quiet_bus M7 [list [expr {$x - 64}] $y1 [expr {$x + 64}] $y2]
        }
        testexport::write $path
        set path
    }]
}

proc critical::list_file {name lines} {
    set path [file join [commands::folder $name] critical.tsv]
    file mkdir [file dirname $path]
    set channel [open $path w]
    fconfigure $channel -translation lf
    puts -nonewline $channel [join $lines "\n"]\n
    close $channel
    return $path
}

proc critical::named_list {} {
    return [commands::shared critical_named_list {
        critical::list_file critical_named [list "doily-critical\t1\tdbu\t4000" "critical\tquiet_bus"]
    }]
}

proc critical::plan {name args} {
    return [commands::shared critical_plan_$name {
        set out [commands::folder critical_plan_$name]
        set result [commands::doily plan --export [critical::export] --out $out --threads 2 --layers M7 {*}$args]
        commands::expect_exit $result 0 "doily plan $name"
        set out
    }]
}

# M7 edit shapes that lie on a track next to a wire of the net: closer across than the layer's pitch, and
# within its spacing along
proc critical::beside {out net} {
    set wires {}
    foreach line [split [changes::file_text [file join [critical::export] shapes]] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "wire" && [lindex $fields 1] eq $net && [lindex $fields 2] eq "M7"} {
            lappend wires [lrange $fields 3 6]
        }
    }
    set found {}
    foreach row [dict get [changes::parse [file join $out changes.tsv]] rows] {
        lassign $row kind id
        set boxes {}
        if {$kind eq "strap" && [lindex $row 4] eq "M7"} {lappend boxes [lrange $row 5 8]}
        if {$kind eq "via" && [lindex $row 4] eq "V6"} {lappend boxes [lrange $row 17 20]}
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            foreach wire $wires {
                lassign $wire wx1 wy1 wx2 wy2
                set across [expr {max($wx1 - $x2, $x1 - $wx2)}]
                set along [expr {max($wy1 - $y2, $y1 - $wy2)}]
                if {$across < 256 && $along < 128} {
                    lappend found $id
                    break
                }
            }
        }
    }
    return [lsort -unique $found]
}

# without the list the net's wires block the window as any other shapes do
commands::test critical.control_reason_without_list {
    set out [critical::plan plain]
    foreach record [planning::unfixed [file join $out unfixed.tsv]] {
        lassign $record - instance net - - - - reason
        if {$instance eq "loaded"} {
            commands::expect {$reason ne "critical_route"} "$net: the loaded instance has the reason critical_route without --critical"
        }
    }
}

# "A net named in the --critical file is critical whatever its slack." No shape of an edit lies on a track
# next to its wires, and the hot spot that those tracks would serve keeps the reason critical_route
commands::test critical.named_net_kept_clear {
    set out [critical::plan named --critical [critical::named_list]]
    set beside [critical::beside $out quiet_bus]
    commands::expect {[llength $beside] == 0} "rows [join $beside {, }] lie on a track next to quiet_bus"
    set reasons {}
    foreach record [planning::unfixed [file join $out unfixed.tsv]] {
        lassign $record - instance net - - - - reason
        if {$instance eq "loaded"} {lappend reasons $reason}
    }
    commands::expect {[llength $reasons] > 0} "the loaded instance is not left above the target on any net"
    foreach reason $reasons {
        commands::expect {$reason eq "critical_route"} "the loaded instance is left with the reason $reason"
    }
}

# the header is optional, and a net named in the list that is critical already changes nothing
commands::test critical.list_without_header {
    set list [critical::list_file critical_bare [list "critical\tquiet_bus" "critical\tother_bus"]]
    set out [critical::plan bare --critical $list]
    commands::expect {[llength [critical::beside $out quiet_bus]] == 0} "an edit lies beside quiet_bus"
    set first [changes::file_text [file join [critical::plan named --critical [critical::named_list]] changes.tsv]]
    commands::expect {$first eq [changes::file_text [file join $out changes.tsv]]} \
        "the list without its header, with one more net that has no wire, gives another change list"
}

# "A name that is not a signal net of the export, an unknown record or a bad header is bad input."
commands::test critical.bad_list_exit_2 {
    set cases [list \
        unknown_net [list "critical\tno_such_net"] "no_such_net" \
        supply_net [list "critical\tVDD"] "VDD" \
        other_record [list "banned\t3"] "unknown record" \
        extra_field [list "critical\tquiet_bus\tx"] "takes 1 fields" \
        version [list "doily-critical\t2\tdbu\t4000" "critical\tquiet_bus"] "version"]
    foreach {name lines word} $cases {
        set list [critical::list_file critical_bad_$name $lines]
        set out [commands::folder critical_bad_${name}_plan]
        set result [commands::doily plan --export [critical::export] --out $out --layers M7 --critical $list]
        commands::expect_exit $result 2 "doily plan with the $name list"
        commands::expect {[string first $word [dict get $result stderr]] >= 0} \
            "$name: the error does not name '$word': [commands::brief $result]"
        commands::expect {![file exists [file join $out changes.tsv]]} "$name: a change list was written"
    }
    set result [commands::doily plan --export [critical::export] --out [commands::folder critical_missing_plan] \
        --critical [file join $::work critical_missing.tsv]]
    commands::expect_exit $result 2 "doily plan with a missing list"
}

# "replay and tracks take the same list": the timing columns of tracks lose the track length beside the net
commands::test critical.tracks_timing_columns {
    set list [critical::named_list]
    set lengths {}
    foreach {name options} [list plain {} named [list --critical $list]] {
        set report [file join [commands::folder critical_tracks_$name] free.tsv]
        file mkdir [file dirname $report]
        commands::expect_exit [commands::doily tracks --export [critical::export] --out $report --layers M7 {*}$options] 0 \
            "doily tracks $name"
        set line [lsearch -inline -index 0 [commands::records $report free-tracks] union]
        lappend lengths [lindex $line 2] [lindex $line 4]
    }
    lassign $lengths plain_free plain_timing named_free named_timing
    commands::expect {$plain_free == $named_free} "the layout column changed with --critical ($plain_free, $named_free um)"
    commands::expect {$named_timing < $plain_timing} \
        "the timing column did not shrink with --critical ($plain_timing um without, $named_timing um with)"
}

# the bulk case's mesh with two signal nets on M4, each wire across the whole die halfway between two rails.
# cross_bus is listed and open_bus is not, and the deep plan's M5 straps run over both
proc critical::crossing_export {} {
    return [commands::shared critical_crossing_export {
        set path [commands::folder critical_crossing_export]
        testexport::mesh_grid bulk_mesh 120 40
        testexport::signal_net cross_bus 0.5 0.5
        testexport::signal_net open_bus 0.5 0.5
        foreach {net y} {cross_bus 40500 open_bus 80460 cross_bus 120420} {
            testexport::signal_wire $net M4 [list 0 [expr {$y - 48}] 480000 [expr {$y + 48}]]
        }
        testexport::write $path
        set path
    }]
}

proc critical::crossing_list {} {
    return [commands::shared critical_crossing_list {
        critical::list_file critical_crossing [list "critical\tcross_bus"]
    }]
}

proc critical::crossing_plan {name args} {
    return [commands::shared critical_crossing_plan_$name {
        set out [commands::folder critical_crossing_plan_$name]
        set result [commands::doily plan --export [critical::crossing_export] --out $out --threads 2 --layers M5,M6 \
            --baseline VDD=8.6,VSS=7.6 {*}$args]
        commands::expect_exit $result 0 "doily plan $name"
        set out
    }]
}

# groups with a metal shape on M3 or M5 that overlaps a wire of the net grown by the M4 pitch (0.048 um)
proc critical::crossing_groups {list_path net} {
    set reach {}
    foreach line [split [changes::file_text [file join [critical::crossing_export] shapes]] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "wire" && [lindex $fields 1] eq $net && [lindex $fields 2] eq "M4"} {
            lassign [lrange $fields 3 6] x1 y1 x2 y2
            lappend reach [list [expr {$x1 - 192}] [expr {$y1 - 192}] [expr {$x2 + 192}] [expr {$y2 + 192}]]
        }
    }
    set metal {V2 {- M3} V3 {M3 -} V4 {- M5} V5 {M5 -}}
    set found {}
    foreach row [dict get [changes::parse $list_path] rows] {
        set boxes {}
        if {[lindex $row 0] eq "strap"} {
            if {[lindex $row 4] eq "M5"} {lappend boxes [lrange $row 5 8]}
        } elseif {[dict exists $metal [lindex $row 4]]} {
            lassign [dict get $metal [lindex $row 4]] below above
            if {$below ne "-"} {lappend boxes [lrange $row 13 16]}
            if {$above ne "-"} {lappend boxes [lrange $row 17 20]}
        }
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            foreach grown $reach {
                lassign $grown gx1 gy1 gx2 gy2
                if {$x1 < $gx2 && $gx1 < $x2 && $y1 < $gy2 && $gy1 < $y2} {lappend found [lindex $row 2]}
            }
        }
    }
    return [lsort -unique -integer $found]
}

# "No metal shape of an edit, strap or via landing, may overlap in plan view a wire, via landing or pin of a
# listed net on the routing layer one level below or above it, grown on every side by the pitch of that
# layer." The plan's straps and landings keep off cross_bus once it is listed, and still cross open_bus
commands::test critical.crossing_kept_clear {
    set plain [file join [critical::crossing_plan plain] changes.tsv]
    set named [file join [critical::crossing_plan named --critical [critical::crossing_list]] changes.tsv]
    set crossing_plain [critical::crossing_groups $plain cross_bus]
    commands::expect {[llength $crossing_plain] > 0} "no group crosses cross_bus without --critical, so the case is vacuous"
    set crossing_named [critical::crossing_groups $named cross_bus]
    commands::expect {[llength $crossing_named] == 0} \
        "[llength $crossing_named] groups cross the listed cross_bus, the first [join [lrange $crossing_named 0 9] {, }]"
    commands::expect {[llength [critical::crossing_groups $named open_bus]] > 0} \
        "no group crosses open_bus, which is not listed"
}

# "doily tracks in its timing columns applies the same rule." Each M5 track loses at most the grown extent
# of the two cross_bus wires, 0.12 um each, and the layout column does not change
commands::test critical.crossing_tracks_timing {
    set lengths {}
    foreach {name options} [list plain {} named [list --critical [critical::crossing_list]]] {
        set report [file join [commands::folder critical_crossing_tracks_$name] free.tsv]
        file mkdir [file dirname $report]
        commands::expect_exit [commands::doily tracks --export [critical::crossing_export] --out $report --layers M5 \
            {*}$options] 0 "doily tracks $name"
        set layer [lsearch -inline -index 0 [commands::records $report free-tracks] layer]
        set line [lsearch -inline -index 0 [commands::records $report free-tracks] union]
        lappend lengths [lindex $line 2] [lindex $line 4]
    }
    lassign $lengths plain_free plain_timing named_free named_timing
    set limit [expr {[lindex $layer 3] * 2 * 0.120}]
    commands::expect {$plain_free == $named_free} "the layout column changed with --critical ($plain_free, $named_free um)"
    commands::expect {$named_timing < $plain_timing} \
        "the timing column did not shrink with cross_bus listed ($plain_timing um without, $named_timing um with)"
    commands::expect {$plain_timing - $named_timing <= $limit + 0.001} \
        "the timing column lost [expr {$plain_timing - $named_timing}] um, more than the $limit um under cross_bus"
}

# "doily replay applies the same rule with the same list." Every group of the plain plan that crosses
# cross_bus is dropped for it, and the replay keeps the rest
commands::test critical.crossing_replay_drops {
    set plain [file join [critical::crossing_plan plain] changes.tsv]
    set crossing [critical::crossing_groups $plain cross_bus]
    set out [commands::folder critical_crossing_replay]
    set result [commands::doily replay --export [critical::crossing_export] --changes $plain --out $out --threads 2 \
        --layers M5,M6 --critical [critical::crossing_list]]
    commands::expect_exit $result 0 "doily replay"
    set log [changes::file_text [file join $out edits.log]]
    foreach group $crossing {
        commands::expect {[string first "group $group: critical_route (across net cross_bus" $log] >= 0} \
            "group $group crosses cross_bus and was not dropped for it"
    }
    commands::expect {[llength [dict get [changes::parse [file join $out changes.tsv]] rows]] > 0} "the replay kept no row"
}
