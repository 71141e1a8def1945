namespace eval planned {
    variable stripe_blockage {63600 40000 64400 52000}
    variable macro_box {48000 20000 60000 36000}
}

# blockages and macro obstructions of an export as {kind owner layer box}
proc planned::blockers {export} {
    set blockers {}
    foreach line [split [changes::file_text [file join $export shapes]] "\n"] {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            blockage {lappend blockers [list blockage - [lindex $fields 1] [lrange $fields 2 5]]}
            obstruction {lappend blockers [list obstruction [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 6]]}
        }
    }
    return $blockers
}

# macro supply pins as {instance net layer box}
proc planned::macro_pins {export} {
    set pins {}
    foreach line [split [changes::file_text [file join $export grid]] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "macro_pin"} {lappend pins [list {*}[lrange $fields 1 3] [lrange $fields 4 7]]}
    }
    return $pins
}

# spacing of two shapes on a layer from the tech file: the routing record's spacing, or the largest entry of the
# layer's table whose width the wider shape exceeds and whose parallel run the shapes' run exceeds
proc planned::spacing {export layer width run} {
    set spacing 0
    set found 0
    foreach line [split [changes::file_text [file join $export tech]] "\n"] {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            routing {
                if {[lindex $fields 1] ne $layer} continue
                set spacing [expr {max($spacing, [lindex $fields 9])}]
                set found 1
            }
            spacing_table {
                lassign $fields - table_layer table_width table_run table_spacing
                if {$table_layer ne $layer} continue
                if {($table_width == 0 || $width > $table_width) && ($table_run == 0 || $run > $table_run)} {
                    set spacing [expr {max($spacing, $table_spacing)}]
                }
            }
        }
    }
    if {!$found} {error "the tech file of [file tail $export] has no routing record for $layer"}
    return $spacing
}

proc planned::inside {box outer} {
    lassign $box x1 y1 x2 y2
    lassign $outer ox1 oy1 ox2 oy2
    return [expr {$x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2}]
}

# distance between a shape and a blocker, and the spacing that their widths and parallel run need
proc planned::clearance {export layer box blocker_box} {
    lassign $box x1 y1 x2 y2
    lassign $blocker_box bx1 by1 bx2 by2
    set dx [expr {max(0, max($bx1 - $x2, $x1 - $bx2))}]
    set dy [expr {max(0, max($by1 - $y2, $y1 - $by2))}]
    set run 0
    if {$dx == 0 && $dy > 0} {set run [expr {min($x2, $bx2) - max($x1, $bx1)}]}
    if {$dy == 0 && $dx > 0} {set run [expr {min($y2, $by2) - max($y1, $by1)}]}
    set width [expr {max(min($x2 - $x1, $y2 - $y1), min($bx2 - $bx1, $by2 - $by1))}]
    return [list [expr {hypot($dx, $dy)}] [spacing $export $layer $width $run]]
}

# metal shapes of a row as {layer box what}: a strap, or both landings of a via
proc planned::row_shapes {row} {
    if {[lindex $row 0] eq "strap"} {return [list [list [lindex $row 4] [lrange $row 5 8] strap]]}
    lassign [testexport::via_layers [lindex $row 4]] below above
    return [list [list $below [lrange $row 13 16] "[lindex $row 4] landing"] \
        [list $above [lrange $row 17 20] "[lindex $row 4] landing"]]
}

# every shape of a list that overlaps a blockage or obstruction of its layer or lies within spacing of one. A shape
# inside a supply pin of its own net on a macro is exempt from that macro's obstruction
proc planned::faults {export list} {
    set blockers [blockers $export]
    set pins [macro_pins $export]
    set faults {}
    foreach row [dict get [changes::parse $list] rows] {
        set net [lindex $row 3]
        foreach shape [row_shapes $row] {
            lassign $shape layer box what
            foreach blocker $blockers {
                lassign $blocker kind owner blocker_layer blocker_box
                if {$blocker_layer ne $layer} continue
                if {$kind eq "obstruction"} {
                    set exempt 0
                    foreach pin $pins {
                        lassign $pin instance pin_net pin_layer pin_box
                        if {$instance eq $owner && $pin_net eq $net && $pin_layer eq $layer && [inside $box $pin_box]} {set exempt 1}
                    }
                    if {$exempt} continue
                }
                lassign [clearance $export $layer $box $blocker_box] distance need
                if {$distance < $need} {
                    lappend faults "row [lindex $row 1] ($net $what on $layer {$box}) [format %.0f $distance] from the $kind {$blocker_box}, needs $need"
                }
            }
        }
    }
    return $faults
}

# vias of a list with a landing that a box on a layer would block
proc planned::meeting {export list layer blocker_box} {
    set met {}
    foreach row [dict get [changes::parse $list] rows] {
        if {[lindex $row 0] ne "via"} continue
        foreach shape [row_shapes $row] {
            lassign $shape shape_layer box
            if {$shape_layer ne $layer} continue
            lassign [clearance $export $layer $box $blocker_box] distance need
            if {$distance < $need} {lappend met [lindex $row 1]}
        }
    }
    return [lsort -unique -integer $met]
}

proc planned::plan {name export args} {
    set out [commands::folder ${name}_plan]
    set result [commands::doily plan --export $export --out $out --threads 2 {*}$args]
    commands::expect_exit $result 0 "doily plan of $name"
    set list [file join $out changes.tsv]
    commands::expect {[file exists $list]} "doily plan of $name wrote no changes.tsv"
    return $list
}

proc planned::expect_clear {name export list} {
    set faults [faults $export $list]
    commands::expect {[llength $faults] == 0} "$name: [llength $faults] fault(s): [join [lrange $faults 0 5] {; }]"
}

proc planned::expect_edits {name list} {
    set groups [planning::groups $list]
    commands::expect {[dict size $groups] > 0} "$name: the plan kept no edit"
}

# the macro block of the rule tests, as it is and with a routing blockage on M5 over the VDD stripe at 16 um
# from 10 to 13 um, where the plan of the open block serves u1 with an M6 strap and its V5 onto that stripe
proc planned::open_export {} {
    return [commands::shared planned_open_export {blocked::export planned_open {}}]
}

proc planned::open_list {} {
    return [commands::shared planned_open_list {planned::plan planned_open [planned::open_export]}]
}

proc planned::blockage_export {} {
    return [commands::shared planned_blockage_export {
        blocked::export planned_blockage [list testexport::blockage M5 $planned::stripe_blockage]
    }]
}

proc planned::blockage_list {} {
    return [commands::shared planned_blockage_list {planned::plan planned_blockage [planned::blockage_export]}]
}

# the macro obstructs M5 over its whole box as well, across the VDD stripe at 13 um. Its supply pins lie on M4,
# so a V5 landing on that stripe inside the macro is on none of them
proc planned::obstruction_export {} {
    return [commands::shared planned_obstruction_export {
        blocked::export planned_obstruction [list testexport::obstruction ram0 M5 $planned::macro_box]
    }]
}

proc planned::obstruction_list {} {
    return [commands::shared planned_obstruction_list {planned::plan planned_obstruction [planned::obstruction_export]}]
}

# a landing inside its own net's stripe

commands::test plan.blockage_over_stripe_landing {
    set premise [planned::meeting [planned::open_export] [planned::open_list] M5 $planned::stripe_blockage]
    commands::expect {[llength $premise] > 0} \
        "the plan of the open block has no via landing on M5 that the blockage {$planned::stripe_blockage} would meet"

    set export [planned::blockage_export]
    set list [planned::blockage_list]
    planned::expect_clear planned_blockage $export $list
    planned::expect_edits planned_blockage $list
}

# with the M5 obstruction cut open along the VDD stripe at 13 um, 0.4 um on each side of its centre, the plan
# lands a V5 on the stripe inside the macro, so the whole obstruction is what keeps it out
commands::test plan.obstruction_over_stripe_landing {
    lassign $planned::macro_box x1 y1 x2 y2
    set opened [blocked::export planned_obstruction_opened [join [list \
        [list testexport::obstruction ram0 M5 [list $x1 $y1 51600 $y2]] \
        [list testexport::obstruction ram0 M5 [list 52400 $y1 $x2 $y2]]] "\n"]]
    set premise [planned::plan planned_obstruction_opened $opened]
    planned::expect_clear planned_obstruction_opened $opened $premise
    commands::expect {[llength [planned::meeting $opened $premise M5 $planned::macro_box]] > 0} \
        "the plan of the block with the obstruction cut open has no via landing on M5 inside the macro"

    set export [planned::obstruction_export]
    set list [planned::obstruction_list]
    planned::expect_clear planned_obstruction $export $list
    planned::expect_edits planned_obstruction $list
}

# a landing on a macro's supply pin

# the hot spot of both nets is the macro, whose supply bars on M4 lie under its own M1 to M4 obstruction, so the
# plan of the open block lands V4s on them
commands::test plan.macro_pin_under_obstruction_landed {
    set export [planned::open_export]
    set list [planned::open_list]
    planned::expect_clear planned_open $export $list

    set obstructions [lsearch -all -inline -index 0 [planned::blockers $export] obstruction]
    set pins [planned::macro_pins $export]
    set landed {}
    foreach row [dict get [changes::parse $list] rows] {
        if {[lindex $row 0] ne "via"} continue
        set net [lindex $row 3]
        foreach shape [planned::row_shapes $row] {
            lassign $shape layer box
            foreach pin $pins {
                lassign $pin instance pin_net pin_layer pin_box
                if {$pin_net ne $net || $pin_layer ne $layer || ![planned::inside $box $pin_box]} continue
                foreach obstruction $obstructions {
                    lassign $obstruction - owner obstruction_layer obstruction_box
                    if {$owner eq $instance && $obstruction_layer eq $layer && [planned::inside $box $obstruction_box]} {
                        lappend landed [lindex $row 1]
                    }
                }
            }
        }
    }
    commands::expect {[llength $landed] > 0} "the plan lands no via on a supply pin of the macro under its obstruction"
}

# the owner's script is recorded as it was first run

# at 2.7 um the VDD line at y = 12.1 um crosses the VDD stripe at 16 um inside the blockage
commands::test baseline.keeps_landing_under_blockage {
    set export [planned::blockage_export]
    set list [planned::plan planned_baseline $export --policy baseline --pitch 2.7]
    set kept {}
    foreach row [dict get [changes::parse $list] rows] {
        if {[lindex $row 0] ne "via" || [lindex $row 3] ne "VDD" || [lindex $row 4] ne "V5"} continue
        lassign [planned::clearance $export M5 [lrange $row 13 16] $planned::stripe_blockage] distance
        if {$distance == 0} {lappend kept [lindex $row 1]}
    }
    commands::expect {[llength $kept] > 0} \
        "the baseline at 2.7 um lands no VDD V5 on M5 inside the blockage {$planned::stripe_blockage}"
}

# a planned list replayed on its own export

# replay holds its rows to the same rule, so a list that the plan laid clear of the blockage or obstruction keeps
# every row, and the kept list is clear of them too
commands::test replay.planned_list_clear_of_blockage {
    foreach {name export list} [list \
        planned_blockage_replay [planned::blockage_export] [planned::blockage_list] \
        planned_obstruction_replay [planned::obstruction_export] [planned::obstruction_list]] {
        set rows [dict get [changes::parse $list] rows]
        commands::expect {[llength $rows] > 0} "$name: the plan kept no edit"
        blocked::expect_unchanged $name $export $list $rows
        planned::expect_clear $name $export [file join $::work $name changes.tsv]
    }
}
