namespace eval keep {}

# only the supply pins whose boxes end left of the limit
proc keep::feed_from_left {limit} {
    set lines {}
    foreach line [dict get $testexport::records grid] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "pin" && [lindex $fields 5] > $limit} continue
        lappend lines $line
    }
    dict set testexport::records grid $lines
}

# the M5 stripes and their vias from the rails and to M6 taken out between two x positions
proc keep::drop_columns {low high} {
    set lines {}
    foreach line [dict get $testexport::records grid] {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            wire {
                set x [expr {([lindex $fields 3] + [lindex $fields 5]) / 2}]
                if {[lindex $fields 2] eq "M5" && $x > $low && $x < $high} continue
            }
            via {
                set x [lindex $fields 4]
                if {[lindex $fields 3] in {V1 V2 V3 V4 V5} && $x > $low && $x < $high} continue
            }
        }
        lappend lines $line
    }
    dict set testexport::records grid $lines
}

# the parts of a layer's supply stripes that lie in a box, each grown by a gap too narrow for a strap, so that
# vias can land on the stripes there while the layer's tracks stay closed
proc keep::stripe_windows {layer box gap} {
    lassign $box bx1 by1 bx2 by2
    set windows {}
    foreach line [dict get $testexport::records grid] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] ne "wire" || [lindex $fields 2] ne $layer} continue
        lassign [lrange $fields 3 6] x1 y1 x2 y2
        if {$x2 <= $bx1 || $x1 >= $bx2 || $y2 <= $by1 || $y1 >= $by2} continue
        lappend windows [list [expr {max($x1 - $gap, $bx1)}] [expr {max($y1, $by1)}] [expr {min($x2 + $gap, $bx2)}] \
            [expr {min($y2, $by2)}]]
    }
    return $windows
}

# routing blockages over the whole die but the given boxes, on each layer
proc keep::open_only {layers die windows} {
    lassign $die die_x1 die_y1 die_x2 die_y2
    set xs [list $die_x1 $die_x2]
    set ys [list $die_y1 $die_y2]
    foreach window $windows {
        lassign $window x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i + 1 < [llength $xs]} {incr i} {
        for {set j 0} {$j + 1 < [llength $ys]} {incr j} {
            set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
            set open 0
            foreach window $windows {
                lassign $window x1 y1 x2 y2
                if {[lindex $cell 0] >= $x1 && [lindex $cell 2] <= $x2 && [lindex $cell 1] >= $y1 && [lindex $cell 3] <= $y2} {
                    set open 1
                }
            }
            if {$open} continue
            foreach layer $layers {testexport::blockage $layer $cell}
        }
    }
}

proc keep::plan {name export args} {
    set out [commands::folder $name]
    set result [commands::doily plan --export $export --out $out --threads 2 {*}$args]
    commands::expect_exit $result 0 "doily plan of $name"
    return $out
}

# centre of each instance by net, as the drop file gives it
proc keep::places {path} {
    set places [dict create]
    foreach record [commands::records $path drop] {
        if {[lindex $record 0] ne "instance"} continue
        lassign $record - name net x y
        dict set places $net $name [list $x $y]
    }
    return $places
}

proc keep::distance {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    return [expr {hypot($x1 - $x2, $y1 - $y2) / $testexport::dbu}]
}

# each group's gain counted once, summed over the groups of a net
proc keep::gains {list_path net} {
    set total 0.0
    dict for {group rows} [planning::groups $list_path] {
        if {[lindex $rows 0 3] ne $net} continue
        set total [expr {$total + [commands::number [lindex $rows 0 end] "gain of group $group"]}]
    }
    return $total
}

proc keep::served {list_path net} {
    set names {}
    dict for {group rows} [planning::groups $list_path] {
        if {[lindex $rows 0 3] eq $net} {lappend names [lindex $rows 0 end-1]}
    }
    return [lsort -unique $names]
}

# an M6 strap over the box with a V5 bar via onto each of its net's M5 stripes that it crosses, as the planner
# draws them, solved on a copy of the export
proc keep::strap_drops {export name net box} {
    lassign $box x1 y1 x2 y2
    set y [expr {($y1 + $y2) / 2}]
    set rows [list [changes::strap 1 1 $net M6 $box]]
    foreach line [split [changes::file_text [file join $export grid]] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] ne "wire" || [lindex $fields 1] ne $net || [lindex $fields 2] ne "M5"} continue
        lassign [lrange $fields 3 6] wx1 wy1 wx2 wy2
        set x [expr {($wx1 + $wx2) / 2}]
        if {$x - 164 < $x1 || $x + 164 > $x2 || $wy1 > $y1 || $wy2 < $y2} continue
        set landing [list [expr {$x - 164}] $y1 [expr {$x + 164}] $y2]
        lappend rows [changes::via [expr {[llength $rows] + 1}] 1 $net V5 $x $y 1 2 232 0 96 [expr {$y2 - $y1}] $landing $landing]
    }
    if {[llength $rows] < 3} {error "the $name strap crosses [expr {[llength $rows] - 1}] $net stripe(s)"}
    set list [file join [commands::folder ${name}_list] changes.tsv]
    file mkdir [file dirname $list]
    changes::write $list [changes::header_for $export] $rows
    set edited [commands::folder ${name}_export]
    changes::apply_to_export $export $edited $list
    set out [commands::folder ${name}_solve]
    commands::expect_exit [commands::doily solve --export $edited --out $out] 0 "doily solve with the $name strap"
    return [commands::drops [file join $out drop_before.tsv]]
}

# the largest rise of an instance that ends above the target, and the highest drop at which one of them ends
proc keep::rise_above_target {before after net target} {
    set rise 0.0
    set riser ""
    set highest -1e300
    dict for {name millivolts} [dict get $after $net] {
        set change [expr {$millivolts - [dict get $before $net $name]}]
        if {$millivolts <= $target || $change <= 0} continue
        if {$change > $rise} {
            set rise $change
            set riser $name
        }
        set highest [expr {max($highest, $millivolts)}]
    }
    return [list $rise $riser $highest]
}

# a pin-fed strip, 100 by 40 um, fed from its left end alone, with a heavy load at its right end
proc keep::strip {block} {
    testexport::mesh_grid $block 100 40
    keep::feed_from_left 120000
    planning::add_load $testexport::mesh hot 354000 80000 0.0004
}

# the M5 stripes are taken out from 78 to 87 um, so that a free M6 track over the gap runs straight from the
# stripes under the cooler loads at 77 um to those under the hot spot at 88 um, and M6 is free only there
proc keep::cooler_export {} {
    return [commands::shared keep_cooler_export {
        set path [commands::folder keep_cooler_export]
        keep::strip keep_cooler
        keep::drop_columns 312000 348000
        foreach {name y} {cool_a 80000 cool_b 84000 cool_c 76000} {
            planning::add_load $testexport::mesh $name 304000 $y 0.0002
        }
        keep::open_only M7 {0 0 400000 160000} {}
        keep::open_only M5 {0 0 400000 160000} [keep::stripe_windows M5 {304000 64000 358000 96000} 60]
        keep::open_only M6 {0 0 400000 160000} {{304000 64000 358000 96000}}
        testexport::write $path
        set path
    }]
}

proc keep::cooler_plan {} {
    return [commands::shared keep_cooler_plan {keep::plan keep_cooler_plan [keep::cooler_export]}]
}

# a load at 48 um that no free track can help and a second one 1.35 um above it; the tracks are free only from
# 58 um to the hot spot
proc keep::given_up_export {} {
    return [commands::shared keep_given_up_export {
        set path [commands::folder keep_given_up_export]
        keep::strip keep_given_up
        planning::add_load $testexport::mesh stuck 192000 80000 0.0008
        planning::add_load $testexport::mesh beside 192000 85400 0.0005
        keep::open_only {M5 M6 M7} {0 0 400000 160000} {{232000 64000 400000 96000}}
        testexport::write $path
        set path
    }]
}

proc keep::given_up_plan {} {
    return [commands::shared keep_given_up_plan {keep::plan keep_given_up_plan [keep::given_up_export]}]
}

# a 40 um mesh planned on M7 alone, M7 blocked but for two 10 um windows: clock wires on every third track
# around one heavy load, and signal wires on every track around another. A third load lies under the blockage
proc keep::reasons_export {} {
    return [commands::shared keep_reasons_export {
        set path [commands::folder keep_reasons_export]
        testexport::mesh_grid keep_reasons 40 40
        planning::add_load $testexport::mesh clocked 125840 128000 0.0004
        planning::add_load $testexport::mesh crowded 29840 128000 0.0004
        planning::add_load $testexport::mesh covered 125840 32000 0.0004
        set clocked {108000 108000 148000 148000}
        set crowded {12000 108000 52000 148000}
        keep::open_only M7 {0 0 160000 160000} [list $clocked $crowded]
        testexport::signal_net keep_clock 0.5 0.5 1 0
        testexport::signal_net keep_bus 0.5 0.5
        foreach {window net step} [list $clocked keep_clock 3 $crowded keep_bus 1] {
            lassign $window x1 y1 x2 y2
            for {set track [expr {$x1 / 256 + 1}]} {$track * 256 + 64 <= $x2} {incr track $step} {
                set x [expr {$track * 256}]
                testexport::signal_wire $net M7 [list [expr {$x - 64}] $y1 [expr {$x + 64}] $y2] \
                    [expr {$net eq "keep_clock" ? "clock" : "-"}]
            }
        }
        testexport::write $path
        set path
    }]
}

proc keep::reasons_plan {} {
    return [commands::shared keep_reasons_plan {keep::plan keep_reasons_plan [keep::reasons_export] --layers M7}]
}

# a baseline below 80% of the start on VDD and above it on VSS, with a planning margin
proc keep::baseline_plan {} {
    return [commands::shared keep_baseline_plan {
        set before [commands::drops [file join [keep::reasons_plan] drop_before.tsv]]
        set vdd [format %.6f [expr {0.5 * [commands::worst $before VDD]}]]
        set vss [format %.6f [expr {0.95 * [commands::worst $before VSS]}]]
        set out [keep::plan keep_baseline_plan [keep::reasons_export] --layers M7 \
            --baseline VDD=$vdd,VSS=$vss --planning-margin 0.5]
        list $out [dict create VDD $vdd VSS $vss] 0.5
    }]
}

# "A batch is kept when the converged solve lowers the drop of the hot spot that it serves, and every instance
# that ends above the target either has risen by no more than 5% of that gain or ends no higher than the served
# hot spot's new drop." The only free tracks join the hot spot to a cooler region above the target
commands::test keep.cooler_region_feeds_hot_spot {
    set export [keep::cooler_export]
    set out [keep::cooler_plan]
    set before [commands::drops [file join $out drop_before.tsv]]
    set after [commands::drops [file join $out drop_after.tsv]]
    set targets [planning::targets [file join $out changes.tsv]]

    # a strap over the gap must lower the hot spot and lift the cooler region past 5% of that gain, yet keep it
    # below the hot spot's new drop, so that only the second clause keeps it
    foreach {net box} {VDD {308476 79808 352004 81984} VSS {309244 72640 352772 74816}} {
        set target [dict get $targets $net]
        commands::expect {[commands::worst $before $net] == [dict get $before $net hot]} "$net: the hot load is not the worst at the start"
        foreach name {cool_a cool_b cool_c} {
            set millivolts [dict get $before $net $name]
            commands::expect {$millivolts > $target && $millivolts < [dict get $before $net hot]} \
                "$net: $name starts at $millivolts mV, not between the target of $target mV and the hot spot"
        }
        set bridged [keep::strap_drops $export keep_cooler_bridge_$net $net $box]
        set new [dict get $bridged $net hot]
        set gain [expr {[dict get $before $net hot] - $new}]
        commands::expect {$gain > 0} "$net: the strap over the gap does not lower the hot spot ($gain mV)"
        lassign [keep::rise_above_target $before $bridged $net $target] rise riser highest
        commands::expect {$rise > 0.05 * $gain} \
            "$net: the strap over the gap lifts the cooler region by $rise mV ($riser), not above 5% of its gain of $gain mV"
        commands::expect {$highest <= $new} "$net: the strap over the gap lifts $riser to $highest mV, above the hot spot's $new mV"
    }

    set faults {}
    foreach net {VDD VSS} {
        set start [commands::worst $before $net]
        if {[llength [keep::served [file join $out changes.tsv] $net]] == 0} {
            lappend faults "$net: the plan kept no group, though a strap over the gap lowers the hot spot and lifts no instance above its new drop"
        }
        set summary [lsearch -inline -index 1 [lsearch -all -inline -index 0 [commands::records [file join $out summary.tsv] summary] worst] $net]
        set result [commands::number [lindex $summary 2] "summary worst of $net"]
        if {$result >= $start} {lappend faults "$net: the summary's worst drop is $result mV, the start's $start mV"}
        dict for {name millivolts} [dict get $after $net] {
            if {$millivolts > $start} {lappend faults "$net: $name ends at $millivolts mV, above the start's worst of $start mV"}
        }
    }
    commands::expect {[llength $faults] == 0} [join $faults "; "]
}

# "with the second clause the net's worst drop still never rises", and "After plan and replay, summary.tsv
# gives the state after the kept edits"
proc keep::expect_worst_kept {out} {
    set before [commands::drops [file join $out drop_before.tsv]]
    set after [commands::drops [file join $out drop_after.tsv]]
    set summary [lsearch -all -inline -index 0 [commands::records [file join $out summary.tsv] summary] worst]
    foreach net {VDD VSS} {
        set line [lsearch -inline -index 1 $summary $net]
        commands::expect {[llength $line] == 6} "[file tail $out]: summary.tsv has no worst line for $net"
        lassign $line - - millivolts instance
        set start [commands::worst $before $net]
        set result [commands::worst $after $net]
        commands::expect {[commands::relative_error $millivolts $result] <= 1e-6} \
            "[file tail $out] $net: summary worst $millivolts mV, drop_after.tsv worst $result mV"
        commands::expect {[dict get $after $net $instance] == $result} \
            "[file tail $out] $net: the summary names $instance, which does not end at the worst drop"
        commands::expect {$result <= $start} \
            "[file tail $out] $net: the worst drop rises from $start mV to $result mV at $instance"
    }
}

commands::test keep.worst_drop_never_rises {
    foreach out [list [commands::mesh_plan] [keep::cooler_plan] [keep::reasons_plan] [lindex [keep::baseline_plan] 0]] {
        keep::expect_worst_kept $out
    }
}

# "An instance that has already been given up on may rise by no more than 1% of the gain, whatever its level."
# The stuck load is each net's worst, so it is served first and given up before any group of its net is kept,
# and the load beside it goes with it. Every gain of its net then follows
commands::test keep.given_up_rises_one_percent {
    set export [keep::given_up_export]
    set out [keep::given_up_plan]
    set list [file join $out changes.tsv]
    set before [commands::drops [file join $out drop_before.tsv]]
    set after [commands::drops [file join $out drop_after.tsv]]
    set places [keep::places [file join $out drop_before.tsv]]
    set targets [planning::targets $list]

    # a strap from the free tracks' end to the hot spot lifts the load beside the stuck one past 1% of its gain,
    # yet below the hot spot's new drop, so that only the limit on given-up instances stops it
    set bridged [keep::strap_drops $export keep_given_up_bridge VDD {239356 82624 386564 84800}]
    set new [dict get $bridged VDD hot]
    set gain [expr {[dict get $before VDD hot] - $new}]
    set rise [expr {[dict get $bridged VDD beside] - [dict get $before VDD beside]}]
    commands::expect {$gain > 0} "the bridging strap does not lower the hot spot ($gain mV)"
    commands::expect {$rise > 0.01 * $gain} "the bridging strap lifts the load beside the stuck one by $rise mV, not above 1% of $gain mV"
    commands::expect {[dict get $bridged VDD beside] < $new} "the bridging strap lifts the load beside the stuck one above the hot spot"

    foreach net {VDD VSS} {
        set target [dict get $targets $net]
        set stuck [dict get $places $net stuck]
        commands::expect {[commands::worst $before $net] == [dict get $before $net stuck]} "$net: the stuck load is not the worst at the start"
        foreach name [keep::served $list $net] {
            commands::expect {[keep::distance [dict get $places $net $name] $stuck] > 6} \
                "$net: a group serves $name beside the stuck load, which was therefore not given up before the other gains"
        }

        # within 1.5 um of the stuck load, so within 2 um of whichever instance stands for its region
        set given_up {}
        dict for {name place} [dict get $places $net] {
            if {[dict get $before $net $name] > $target && [keep::distance $place $stuck] <= 1.5} {lappend given_up $name}
        }
        commands::expect {"beside" in $given_up} "$net: the load beside the stuck one is not above the target within 1.5 um of it"
        set limit [expr {0.01 * [keep::gains $list $net]}]
        foreach name $given_up {
            set change [expr {[dict get $after $net $name] - [dict get $before $net $name]}]
            commands::expect {$change <= $limit + 1e-6} \
                "$net: $name, given up, rises by [format %.6f $change] mV, above 1% of the [format %.6f [keep::gains $list $net]] mV of gains"
        }
    }
    commands::expect {[keep::gains $list VDD] > 0} "no VDD group follows the stuck load's give-up, so the limit is not exercised"
}

# "with the second clause the net's worst drop still never rises" and "An instance left unfixed can therefore
# end above its drop at the start, though not above the net's worst", where the worst is a given-up instance
commands::test keep.worst_drop_never_rises_past_given_up {
    keep::expect_worst_kept [keep::given_up_plan]
}

# "The rule looks at the served hot spot, so one hot spot that cannot be fixed does not stop the others on its
# net."
commands::test keep.unfixable_hot_spot_spares_others {
    set out [keep::given_up_plan]
    set before [commands::drops [file join $out drop_before.tsv]]
    set after [commands::drops [file join $out drop_after.tsv]]
    set faults {}
    foreach net {VDD VSS} {
        set start [dict get $before $net hot]
        set result [dict get $after $net hot]
        if {"hot" ni [keep::served [file join $out changes.tsv] $net] || $result >= $start} {
            lappend faults "$net: no group serves the hot spot beside the unfixable load, or it does not fall ($start mV to $result mV)"
        }
    }
    commands::expect {[llength $faults] == 0} [join $faults "; "]
}

# "A batch is kept when the converged solve lowers the drop of the hot spot that it serves", and the gain is
# that reduction shared in proportion to positive estimates
commands::test keep.kept_groups_lower_their_hot_spot {
    foreach out [list [commands::mesh_plan] [keep::cooler_plan] [keep::given_up_plan]] {
        set places [keep::places [file join $out drop_before.tsv]]
        dict for {group rows} [planning::groups [file join $out changes.tsv]] {
            lassign [lindex $rows 0] - - - net
            set hot_spot [lindex $rows 0 end-1]
            set gain [commands::number [lindex $rows 0 end] "gain of group $group"]
            commands::expect {$gain > 0} "[file tail $out]: group $group on $net has a gain of $gain mV"
            commands::expect {[dict exists $places $net $hot_spot]} "[file tail $out]: group $group serves $hot_spot, no instance of $net"
        }
    }
}

# "The target level of each net is the lower of 80% of the start's worst drop and the baseline's worst drop,
# less the planning margin."
commands::test keep.target_lower_of_start_and_baseline {
    set out [keep::reasons_plan]
    set before [commands::drops [file join $out drop_before.tsv]]
    set targets [planning::targets [file join $out changes.tsv]]
    foreach net {VDD VSS} {
        set expected [expr {0.8 * [commands::worst $before $net]}]
        commands::expect {[commands::relative_error [dict get $targets $net] $expected] <= 1e-6} \
            "$net: target [dict get $targets $net] mV with no baseline or margin, 80% of the start is $expected mV"
    }

    lassign [keep::baseline_plan] out baseline margin
    set targets [planning::targets [file join $out changes.tsv]]
    foreach net {VDD VSS} {
        set expected [expr {min(0.8 * [commands::worst $before $net], [dict get $baseline $net]) - $margin}]
        commands::expect {[commands::relative_error [dict get $targets $net] $expected] <= 1e-6} \
            "$net: target [dict get $targets $net] mV with a baseline of [dict get $baseline $net] mV and a margin of $margin mV, expected $expected mV"
    }
}

# "Each instance left above the target is written to unfixed.tsv with its net, place, drop before and after, and
# one reason."
commands::test keep.unfixed_lists_instances_above_target {
    set plans [list [keep::reasons_plan] [lindex [keep::baseline_plan] 0] [keep::cooler_plan] [keep::given_up_plan]]
    foreach out $plans {
        set name [file tail $out]
        set before [commands::drops [file join $out drop_before.tsv]]
        set after [commands::drops [file join $out drop_after.tsv]]
        set places [keep::places [file join $out drop_after.tsv]]
        set targets [planning::targets [file join $out changes.tsv]]
        set listed [dict create]
        foreach record [planning::unfixed [file join $out unfixed.tsv]] {
            lassign $record - instance net x y start result reason
            commands::expect {[dict exists $after $net $instance]} "$name: unfixed.tsv lists $instance on $net, which has no drop"
            commands::expect {![dict exists $listed $net $instance]} "$name: unfixed.tsv lists $instance on $net twice"
            dict set listed $net $instance 1
            commands::expect {[list $x $y] eq [dict get $places $net $instance]} \
                "$name: unfixed.tsv places $instance at $x $y, the drop map at [dict get $places $net $instance]"
            foreach {figure file drops} [list $start drop_before $before $result drop_after $after] {
                commands::number $figure "$name unfixed drop of $instance"
                commands::expect {[commands::relative_error $figure [dict get $drops $net $instance]] <= 1e-6} \
                    "$name: unfixed.tsv gives $instance on $net $figure mV, $file.tsv [dict get $drops $net $instance] mV"
            }
            commands::expect {$reason in {no_free_track blockage critical_route}} "$name: $instance on $net has the reason $reason"
        }
        foreach net {VDD VSS} {
            set missing {}
            dict for {instance millivolts} [dict get $after $net] {
                if {$millivolts > [dict get $targets $net] && ![dict exists $listed $net $instance]} {lappend missing $instance}
            }
            commands::expect {[llength $missing] == 0} \
                "$name: [llength $missing] instance(s) of $net end above the target but are not in unfixed.tsv, first [lindex $missing 0]"
            if {[dict exists $listed $net]} {
                dict for {instance -} [dict get $listed $net] {
                    commands::expect {[dict get $after $net $instance] > [dict get $targets $net]} \
                        "$name: unfixed.tsv lists $instance on $net at or below the target"
                }
            }
        }
    }
}

# "The reason is the cause that blocks the most track length on the planning layers within 2.7 um of the
# instance's centre, the keep-out beside a critical net counting only where nothing else blocks the track.
# An instance that was given up on keeps the reason found when it was given up."
commands::test keep.unfixed_reason_by_blocked_length {
    set cases [list [keep::reasons_plan] {clocked critical_route crowded no_free_track covered blockage} \
        [keep::given_up_plan] {stuck blockage beside blockage}]
    foreach {out expected} $cases {
        set reasons [dict create]
        foreach record [planning::unfixed [file join $out unfixed.tsv]] {
            lassign $record - instance net - - - - reason
            dict set reasons $net $instance $reason
        }
        foreach net {VDD VSS} {
            foreach {instance reason} $expected {
                commands::expect {[dict exists $reasons $net $instance]} "[file tail $out]: $instance on $net is not in unfixed.tsv"
                commands::expect {[dict get $reasons $net $instance] eq $reason} \
                    "[file tail $out]: $instance on $net has the reason [dict get $reasons $net $instance], not $reason"
            }
        }
    }
}
