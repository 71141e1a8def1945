source [file join [file dirname [info script]] session.tcl]

gridtest::run {
    gridtest::load_session
    set list [gridtest::start_list]
    set header [dict get $list header]
    set rows [dict get $list rows]
    set output [file join $gridtest::work output.odb]

    set changes [file join $gridtest::work no_end.tsv]
    gridtest::write_list $changes $header $rows none
    gridtest::expect_stop "list without its end line" {end|trailer|truncat} {
        doily::apply -changes $changes -output $output
    }

    set changes [file join $gridtest::work wrong_count.tsv]
    gridtest::write_list $changes $header $rows \
        [list end [expr {[llength $rows] + 1}] [gridtest::sha256 [gridtest::row_text $rows]]]
    gridtest::expect_stop "list with a wrong row count" {end|trailer|count|rows} {
        doily::apply -changes $changes -output $output
    }

    # the last via moves by one manufacturing grid step after the digest was taken
    set step [lindex [gridtest::records [dict get $list export] tech manufacturing_grid] 0 1]
    set trailer [list end [llength $rows] [gridtest::sha256 [gridtest::row_text $rows]]]
    set altered [lreplace $rows end end [lreplace [lindex $rows end] 5 5 [expr {[lindex $rows end 5] + $step}]]]
    set changes [file join $gridtest::work altered_row.tsv]
    gridtest::write_list $changes $header $altered $trailer
    gridtest::expect_stop "list with a row altered after its digest" {end|trailer|digest|sha} {
        doily::apply -changes $changes -output $output
    }

    gridtest::control_apply [dict get $list path] $output
}
