source [file join [file dirname [info script]] session.tcl]

gridtest::run {
    gridtest::load_session -odb $env(GRID_TEST_COPY)
    doily::apply -changes $env(GRID_TEST_CHANGES) -output $env(GRID_TEST_OUTPUT)
}
