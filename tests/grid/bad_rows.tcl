source [file join [file dirname [info script]] session.tcl]

# the list with each row passed through a change, and its trailer computed afresh
proc rewrite {list name change} {
    set rows [lmap row [dict get $list rows] {apply $change $row}]
    set path [file join $gridtest::work $name.tsv]
    gridtest::write_list $path [dict get $list header] $rows
    return $path
}

gridtest::run {
    gridtest::load_session
    set list [gridtest::start_list]
    set export [dict get $list export]
    set block [ord::get_db_block]
    set output [file join $gridtest::work output.odb]

    set layer M42
    gridtest::check "$layer is not a layer of the technology" {[[ord::get_db_tech] findLayer $layer] eq "NULL"}
    set changes [rewrite $list unknown_layer [list row [format {
        if {[lindex $row 0] eq "strap"} {lset row 4 %s}
        set row
    } $layer]]]
    gridtest::expect_stop "unknown layer" [gridtest::literal $layer] {
        doily::apply -changes $changes -output $output
    }

    set net VDD_UNKNOWN
    gridtest::check "$net is not a net of the block" {[$block findNet $net] eq "NULL"}
    set changes [rewrite $list unknown_net [list row "lset row 3 $net; set row"]]
    gridtest::expect_stop "unknown net" [gridtest::literal $net] {
        doily::apply -changes $changes -output $output
    }

    # a signal net of the nets file that the block holds
    set signal ""
    foreach record [gridtest::records $export nets net] {
        set candidate [$block findNet [lindex $record 1]]
        if {$candidate ne "NULL" && [$candidate getSigType] eq "SIGNAL"} {
            set signal [lindex $record 1]
            break
        }
    }
    gridtest::check "the nets file names a signal net" {$signal ne ""}
    set changes [rewrite $list signal_net [list row "lset row 3 [list $signal]; set row"]]
    gridtest::expect_stop "signal net in a row" [gridtest::literal $signal] {
        doily::apply -changes $changes -output $output
    }

    # the strap moved so that it straddles the die's right edge
    set die [lrange [lindex [gridtest::records $export grid die] 0] 1 4]
    set step [lindex [gridtest::records $export tech manufacturing_grid] 0 1]
    lassign [lrange [lindex [dict get $list rows] 0] 5 8] x1 - x2 -
    set dx [expr {([lindex $die 2] - ($x1 + $x2) / 2) / $step * $step}]
    set changes [rewrite $list outside_die [list row [format {
        if {[lindex $row 0] eq "strap"} {
            lset row 5 [expr {[lindex $row 5] + %1$s}]
            lset row 7 [expr {[lindex $row 7] + %1$s}]
        }
        set row
    } $dx]]]
    gridtest::expect_stop "shape outside the die" {die|outside} {
        doily::apply -changes $changes -output $output
    }

    gridtest::control_apply [dict get $list path] $output
}
