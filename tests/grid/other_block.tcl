source [file join [file dirname [info script]] session.tcl]

gridtest::run {
    gridtest::load_session
    set list [gridtest::start_list]
    set output [file join $gridtest::work output.odb]

    set header [lmap line [dict get $list header] {
        if {[lindex $line 0] eq "block"} {
            set line [list block "[lindex $line 1]_other"]
        }
        set line
    }]
    set changes [file join $gridtest::work other_block.tsv]
    gridtest::write_list $changes $header [dict get $list rows]
    gridtest::expect_stop "another block's list" {block} {
        doily::apply -changes $changes -output $output
    }

    gridtest::control_apply [dict get $list path] $output
}
