source [file join [file dirname [info script]] session.tcl]

gridtest::run {
    gridtest::load_session
    set list [gridtest::start_list]
    set odb [gridtest::setting odb]

    # the same list on two fresh copies, each in a process of its own
    set added {}
    foreach copy {first second} {
        set path [file join $gridtest::work $copy.odb]
        set output [file join $gridtest::work ${copy}_edited.odb]
        set log [file join $gridtest::work $copy.log]
        file copy -force $odb $path
        set env(GRID_TEST_COPY) $path
        set env(GRID_TEST_CHANGES) [dict get $list path]
        set env(GRID_TEST_OUTPUT) $output
        set env(GRID_TEST_WORK) [file join $gridtest::work $copy]
        set status [catch {exec timeout -k 10 [gridtest::setting timeout] openroad -exit -no_init -no_splash \
            -threads 1 [file join [file dirname [info script]] apply_copy.tcl] >& $log}]
        set applied [expr {!$status && [string match "*GRIDTEST PASS*" [gridtest::read_text $log]]}]
        if {![gridtest::check "list applies to the $copy copy" {$applied && [file isfile $output]} "see $log"]} {
            continue
        }
        set difference [gridtest::shape_difference $path $output]
        gridtest::check "$copy copy keeps every shape" {[llength [dict get $difference removed]] == 0}
        lappend added [dict get $difference added]
    }

    if {[llength $added] == 2} {
        lassign $added first second
        gridtest::check "both copies gain the same shapes" {$first eq $second} \
            "first:\n[join $first \n]\nsecond:\n[join $second \n]"
        set expected [gridtest::expected_shapes $odb [dict get $list rows] [dict get $list template]]
        gridtest::check "the shapes are those of the list" {[gridtest::geometry $first] eq $expected}
    }
}
