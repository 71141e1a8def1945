source [file join [file dirname [info script]] session.tcl]

gridtest::run {
    gridtest::load_session

    # the testbench's own scope instead of the block's: only signals that share a port's name match
    set scope [split [gridtest::setting scope] /]
    if {[llength $scope] > 1} {
        set wrong [join [lrange $scope 0 end-1] /]
    } else {
        set wrong "[lindex $scope 0]_wrong"
    }
    gridtest::expect_stop "VCD read with the wrong scope" {annotat|95|scope|activit|vcd} {
        gridtest::export [file join $gridtest::work wrong_scope] -scope $wrong
    }

    gridtest::control_export [file join $gridtest::work export]
}
