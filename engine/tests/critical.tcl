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
