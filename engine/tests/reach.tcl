namespace eval reach {}

# routing layers of an export, each as its level and pitch
proc reach::layers {export} {
    set layers [dict create]
    foreach line [split [changes::file_text [file join $export tech]] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "routing"} {
            dict set layers [lindex $fields 1] [list [lindex $fields 2] [lindex $fields 4]]
        }
    }
    return $layers
}

# wires and pins of a signal net, each as its layer and box
proc reach::net_shapes {export net} {
    set shapes {}
    foreach line [split [changes::file_text [file join $export shapes]] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] in {wire pin} && [lindex $fields 1] eq $net} {
            lappend shapes [list [lindex $fields 2] [lrange $fields 3 6]]
        }
    }
    if {![llength $shapes]} {error "the export holds no shape of $net"}
    return $shapes
}

# metal shapes of a list by group: every strap and both landings of every via
proc reach::group_metal {list_path} {
    set groups [dict create]
    foreach row [dict get [changes::parse $list_path] rows] {
        set group [lindex $row 2]
        if {[lindex $row 0] eq "strap"} {
            dict lappend groups $group [list [lindex $row 4] [lrange $row 5 8]]
        } else {
            lassign [testexport::via_layers [lindex $row 4]] below above
            dict lappend groups $group [list $below [lrange $row 13 16]] [list $above [lrange $row 17 20]]
        }
    }
    return $groups
}

# metal shapes of a list that overlap a shape of the net grown by its layer's pitch on a layer one to levels
# levels away, or grown by tracks pitches on its own layer. A shape that only touches the grown box is clear.
# The result holds the layer and group of each such shape
proc reach::within {export list_path net levels tracks} {
    set layers [reach::layers $export]
    set reach {}
    foreach shape [reach::net_shapes $export $net] {
        lassign $shape layer box
        lassign [dict get $layers $layer] level pitch
        lappend reach $level $pitch $box
    }
    set found {}
    dict for {group shapes} [reach::group_metal $list_path] {
        foreach shape $shapes {
            lassign $shape layer box
            lassign $box x1 y1 x2 y2
            set level [lindex [dict get $layers $layer] 0]
            foreach {wire_level pitch wire} $reach {
                set step [expr {abs($level - $wire_level)}]
                if {$step == 0} {
                    set grow [expr {$tracks * $pitch}]
                } elseif {$step <= $levels} {
                    set grow $pitch
                } else {
                    continue
                }
                lassign $wire wx1 wy1 wx2 wy2
                if {$x1 < $wx2 + $grow && $wx1 - $grow < $x2 && $y1 < $wy2 + $grow && $wy1 - $grow < $y2} {
                    lappend found [list $layer $group]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# groups of within's result with a shape on one of the layers
proc reach::groups_on {found layers} {
    set groups {}
    foreach item $found {
        lassign $item layer group
        if {$layer in $layers} {lappend groups $group}
    }
    return [lsort -unique -integer $groups]
}

proc reach::list_file {name net} {
    return [commands::shared reach_list_$name {
        critical::list_file reach_list_$name [list "critical\t$net"]
    }]
}

# a 40 um mesh with deep_bus on M4 under the hot corner, one wire across the M6 straps and one across the M7
# straps, and beside it on M4 a clock net and a net critical by its setup slack, which equals the WNS. M4 lies
# two levels under M6 and three under M7, out of reach of the adjacent layers alone. The M7 wire of far_bus in
# a corner only gives the free track report an M7 shape
proc reach::levels_export {} {
    return [commands::shared reach_levels_export {
        set path [commands::folder reach_levels_export]
        testexport::mesh_grid reach_levels 40 40
        testexport::signal_net deep_bus 0.5 0.5
        testexport::signal_net clock_bus 0.5 0.5 1
        testexport::signal_net slow_bus 0.06 0.5
        testexport::signal_net far_bus 0.5 0.5
        testexport::signal_wire deep_bus M4 {80016 0 80112 160000}
        testexport::signal_wire deep_bus M4 {0 79836 160000 79932}
        testexport::signal_wire clock_bus M4 {71376 0 71472 160000}
        testexport::signal_wire slow_bus M4 {88656 0 88752 160000}
        testexport::signal_wire far_bus M7 {960 1024 1088 5024}
        testexport::write $path
        set path
    }]
}

proc reach::levels_plan {name args} {
    return [commands::shared reach_levels_plan_$name {
        set out [commands::folder reach_levels_plan_$name]
        set result [commands::doily plan --export [reach::levels_export] --out $out --threads 2 --layers M6,M7 {*}$args]
        commands::expect_exit $result 0 "doily plan $name"
        file join $out changes.tsv
    }]
}

# a 40 um mesh with side_bus on an M5 track in the hot corner, between two M5 stripes
proc reach::beside_export {} {
    return [commands::shared reach_beside_export {
        set path [commands::folder reach_beside_export]
        testexport::mesh_grid reach_beside 40 40
        testexport::signal_net side_bus 0.5 0.5
        testexport::signal_wire side_bus M5 {88656 60000 88752 100000}
        testexport::write $path
        set path
    }]
}

proc reach::beside_plan {name args} {
    return [commands::shared reach_beside_plan_$name {
        set out [commands::folder reach_beside_plan_$name]
        set result [commands::doily plan --export [reach::beside_export] --out $out --threads 2 --layers M5 {*}$args]
        commands::expect_exit $result 0 "doily plan $name"
        file join $out changes.tsv
    }]
}

proc reach::describe {found} {
    set text {}
    foreach item [lrange $found 0 7] {
        lassign $item layer group
        lappend text "group $group on $layer"
    }
    return [join $text ", "]
}

# "No metal shape of an edit may overlap a wire of a listed net on a routing layer from one to
# --critical-levels levels below or above it, grown by the pitch of that layer." Without the list the plan
# lays M6 and M7 shapes over deep_bus, with it none within five levels, and the level setting moves the limit
commands::test critical.reach_levels_kept_clear {
    set export [reach::levels_export]
    set list [reach::list_file deep deep_bus]

    set plain [reach::within $export [reach::levels_plan plain] deep_bus 5 0]
    foreach layer {M6 M7} {
        commands::expect {[llength [reach::groups_on $plain $layer]] > 0} \
            "no $layer shape of the plan without the list lies over deep_bus, so the case is vacuous"
    }

    set named [reach::within $export [reach::levels_plan named --critical $list] deep_bus 5 0]
    commands::expect {[llength $named] == 0} \
        "[llength $named] shapes lie within five levels of the listed deep_bus: [reach::describe $named]"

    set two [reach::within $export [reach::levels_plan two --critical $list --critical-levels 2] deep_bus 5 0]
    commands::expect {[llength [reach::groups_on $two {M5 M6}]] == 0} \
        "with --critical-levels 2, shapes lie over deep_bus one or two levels up: [reach::describe $two]"
    commands::expect {[llength [reach::groups_on $two M7]] > 0} \
        "with --critical-levels 2, no M7 shape lies over deep_bus three levels up, as if the limit were not moved"

    set one [reach::within $export [reach::levels_plan one --critical $list --critical-levels 1] deep_bus 5 0]
    commands::expect {[llength [reach::groups_on $one M5]] == 0} \
        "with --critical-levels 1, M5 shapes lie over deep_bus one level up: [reach::describe $one]"
    commands::expect {[llength [reach::groups_on $one M6]] > 0} \
        "with --critical-levels 1, no M6 strap crosses deep_bus two levels up again"

    # the rule holds for the list alone: the clock net and the net critical by its slack are still crossed
    set clear {}
    foreach net {clock_bus slow_bus} {
        set crossed [reach::within $export [reach::levels_plan named --critical $list] $net 5 0]
        if {![llength [reach::groups_on $crossed {M6 M7}]]} {lappend clear $net}
    }
    commands::expect {[llength $clear] == 0} \
        "no M6 or M7 shape of the plan with deep_bus listed lies over the unlisted [join $clear { or }]"
}

# "None may overlap such a wire on its own layer grown on every side by --critical-tracks pitches." The M5
# edits keep ten tracks from the listed side_bus, and come nearer with --critical-tracks 0
commands::test critical.reach_tracks_beside {
    set export [reach::beside_export]
    set list [reach::list_file side side_bus]

    set plain [reach::within $export [reach::beside_plan plain] side_bus 0 10]
    commands::expect {[llength $plain] > 0} \
        "no M5 shape of the plan without the list lies within ten tracks of side_bus, so the case is vacuous"

    set named [reach::within $export [reach::beside_plan named --critical $list] side_bus 5 10]
    commands::expect {[llength $named] == 0} \
        "[llength $named] shapes lie within ten tracks or five levels of the listed side_bus: [reach::describe $named]"

    set four [reach::beside_plan four --critical $list --critical-tracks 4]
    set inside [reach::within $export $four side_bus 0 4]
    commands::expect {[llength $inside] == 0} \
        "with --critical-tracks 4, shapes lie within four tracks of side_bus: [reach::describe $inside]"
    commands::expect {[llength [reach::within $export $four side_bus 0 10]] > 0} \
        "with --critical-tracks 4, no M5 shape comes within ten tracks of side_bus, as if the limit were not moved"

    set none [reach::within $export [reach::beside_plan none --critical $list --critical-tracks 0] side_bus 0 10]
    commands::expect {[llength $none] > 0} "with --critical-tracks 0 no M5 shape comes within ten tracks of side_bus"
}

# "--critical-levels takes a whole number from 1 to 64 and --critical-tracks one from 0 to 1000; any other
# value is a usage error." Each command stops with exit 1 and writes nothing, and takes the ends of each range
commands::test critical.reach_bad_values_exit_1 {
    set export [reach::levels_export]
    set list [reach::list_file deep deep_bus]
    set changes [reach::levels_plan plain]
    foreach {option value} {
        --critical-levels 0 --critical-levels 1.5 --critical-levels -1 --critical-levels 65 --critical-levels five
        --critical-tracks -1 --critical-tracks 2.5 --critical-tracks 1001
    } {
        foreach command {plan replay tracks} {
            set out [commands::folder reach_bad_$command]
            switch $command {
                plan {set arguments [list --out $out]}
                replay {set arguments [list --changes $changes --out $out]}
                tracks {set arguments [list --out [file join $out free.tsv]]}
            }
            set result [commands::doily $command --export $export {*}$arguments --critical $list $option $value]
            commands::expect_exit $result 1 "doily $command $option $value"
            set written [commands::output_files $out]
            commands::expect {[llength $written] == 0} "doily $command $option $value wrote [join $written {, }]"
        }
    }
    foreach {option value} {--critical-levels 1 --critical-levels 64 --critical-tracks 0 --critical-tracks 1000} {
        set report [file join [commands::folder reach_ends] free.tsv]
        file mkdir [file dirname $report]
        set result [commands::doily tracks --export $export --out $report --layers M6 --critical $list $option $value]
        commands::expect_exit $result 0 "doily tracks $option $value"
    }
}

# union lines of a free track report by layer, as the free and the free timing length in um
proc reach::free_lengths {export name layers args} {
    set report [file join [commands::folder reach_tracks_$name] free.tsv]
    file mkdir [file dirname $report]
    commands::expect_exit [commands::doily tracks --export $export --out $report --layers [join $layers ,] {*}$args] 0 \
        "doily tracks $name"
    set lengths [dict create]
    set widths [dict create]
    foreach record [commands::records $report free-tracks] {
        switch -- [lindex $record 0] {
            layer {dict set widths [lindex $record 1] [lindex $record 4]}
            union {dict set lengths [lindex $record 1] [list [lindex $record 2] [lindex $record 4]]}
        }
    }
    return [list $lengths $widths]
}

# the length in um that a layer's tracks can lose to the net: for every track whose strap body overlaps a
# wire of the net grown as the rule grows it from this layer, the grown wire's extent along the track
proc reach::track_bound {export layer width_um net levels tracks} {
    set layers [reach::layers $export]
    set die {}
    foreach line [split [changes::file_text [file join $export grid]] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "die"} {set die [lrange $fields 1 4]}
    }
    lassign $die die_x1 die_y1 die_x2 die_y2
    set line {}
    foreach text [split [changes::file_text [file join $export tracks]] "\n"] {
        set fields [split $text "\t"]
        if {[lindex $fields 0] eq "track" && [lindex $fields 1] eq $layer} {set line [lrange $fields 2 5]}
    }
    lassign $line axis first count pitch
    set half [expr {round($width_um * 4000) / 2}]
    set level [lindex [dict get $layers $layer] 0]
    set bound 0
    foreach shape [reach::net_shapes $export $net] {
        lassign $shape wire_layer box
        lassign [dict get $layers $wire_layer] wire_level wire_pitch
        set step [expr {abs($level - $wire_level)}]
        if {$step == 0} {
            set grow [expr {$tracks * $wire_pitch}]
        } elseif {$step <= $levels} {
            set grow $wire_pitch
        } else {
            continue
        }
        lassign $box x1 y1 x2 y2
        set x1 [expr {$x1 - $grow}]
        set y1 [expr {$y1 - $grow}]
        set x2 [expr {$x2 + $grow}]
        set y2 [expr {$y2 + $grow}]
        if {$axis eq "X"} {
            set low $x1; set high $x2
            set along [expr {min($y2, $die_y2) - max($y1, $die_y1)}]
        } else {
            set low $y1; set high $y2
            set along [expr {min($x2, $die_x2) - max($x1, $die_x1)}]
        }
        for {set k 0} {$k < $count} {incr k} {
            set position [expr {$first + $k * $pitch}]
            if {$position - $half < $high && $low < $position + $half} {incr bound $along}
        }
    }
    return [expr {$bound / 4000.0}]
}

# "doily tracks in its timing columns applies the same rule with the same reach." Each layer loses no more
# than the grown extents of the listed wires across its tracks, the layout column does not move, and the
# layers two and three levels over deep_bus and the layer of side_bus lose length
commands::test critical.reach_tracks_timing {
    foreach {export net layers losing} [list \
        [reach::levels_export] deep_bus {M5 M6 M7} {M5 M6 M7} \
        [reach::beside_export] side_bus {M5 M6} {M5 M6}] {
        lassign [reach::free_lengths $export ${net}_plain $layers] plain widths
        set list [reach::list_file [string map {_bus {}} $net] $net]
        lassign [reach::free_lengths $export ${net}_named $layers --critical $list] named
        foreach layer $layers {
            lassign [dict get $plain $layer] plain_free plain_timing
            lassign [dict get $named $layer] named_free named_timing
            set lost [expr {$plain_timing - $named_timing}]
            set limit [reach::track_bound $export $layer [dict get $widths $layer] $net 5 10]
            commands::expect {$plain_free == $named_free} \
                "$net $layer: the layout column changed with --critical ($plain_free, $named_free um)"
            commands::expect {$lost <= $limit + 0.001} \
                "$net $layer: the timing column lost [format %.3f $lost] um, more than the $limit um in reach of $net"
            if {$layer in $losing} {
                commands::expect {$lost > 0} "$net $layer: the timing column did not shrink with $net listed ($plain_timing um)"
            }
        }
    }
}

# "doily replay applies the same rule with the same list and reach." Every group of the plan without the list
# that lies within reach of deep_bus is dropped for it, some of them only for shapes beyond the adjacent
# layers, no other group is dropped for deep_bus, and the replay keeps the rest
commands::test critical.reach_replay_drops {
    set export [reach::levels_export]
    set plain [reach::levels_plan plain]
    set found [reach::within $export $plain deep_bus 5 10]
    set reached [reach::groups_on $found {M1 M2 M3 M4 M5 M6 M7}]
    set adjacent [reach::groups_on $found {M3 M5}]
    set beyond [lmap group $reached {expr {$group in $adjacent ? [continue] : $group}}]
    commands::expect {[llength $beyond] > 0} \
        "no group of the plan reaches deep_bus beyond the adjacent layers, so the case is vacuous"

    set out [commands::folder reach_replay]
    set result [commands::doily replay --export $export --changes $plain --out $out --threads 2 --layers M6,M7 \
        --critical [reach::list_file deep deep_bus]]
    commands::expect_exit $result 0 "doily replay"
    set log [changes::file_text [file join $out edits.log]]
    set missed {}
    foreach group $reached {
        if {[string first "group $group: critical_route (across net deep_bus" $log] < 0} {lappend missed $group}
    }
    commands::expect {[llength $missed] == 0} \
        "[llength $missed] of [llength $reached] groups within reach of deep_bus were not dropped for it:\
        [join [lrange $missed 0 9] {, }]"
    set extra {}
    foreach line [split $log "\n"] {
        if {[regexp {^dropped\s+\S+\s+group (\d+): .*deep_bus} $line - group] && $group ni $reached} {lappend extra $group}
    }
    commands::expect {[llength $extra] == 0} "groups out of reach were dropped for deep_bus: [join [lsort -unique $extra] {, }]"
    commands::expect {[llength [dict get [changes::parse [file join $out changes.tsv]] rows]] > 0} "the replay kept no row"
}
