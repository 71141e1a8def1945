source [file join [file dirname [info script]] session.tcl]

gridtest::run {
    gridtest::load_session
    set list [gridtest::start_list]
    set output [file join $gridtest::work output.odb]

    # a stripe piece added after the export: the list belongs to the older state
    set net [[ord::get_db_block] findNet [lindex [dict get $list rows] 0 3]]
    set strap [lindex [dict get $list rows] 0]
    set layer [[ord::get_db_tech] findLayer [lindex $strap 4]]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $layer {*}[lrange $strap 5 8] STRIPE
    gridtest::expect_stop "list of an older start" {start|digest} {
        doily::apply -changes [dict get $list path] -output $output
    }

    odb::dbSWire_destroy $swire
    gridtest::control_apply [dict get $list path] $output
}
