source [file join [file dirname [info script]] session.tcl]

gridtest::run {
    gridtest::load_session
    set odb [gridtest::setting odb]
    set input_sha [gridtest::file_sha256 $odb]

    # export
    set folder [file join $gridtest::work export]
    gridtest::export $folder
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach name $gridtest::files {
        set path [file join $folder $name]
        if {![gridtest::check "$name is written" {[file isfile $path]}]} {
            continue
        }
        set first [split [lindex [split [gridtest::read_text $path] "\n"] 0] "\t"]
        gridtest::check "$name names its format" {[llength $first] == 4 && [lindex $first 0] eq "doily-$name"
            && [string is digit -strict [lindex $first 1]] && [lindex $first 2] eq "dbu"
            && [lindex $first 3] == $dbu} "first line is '[join $first { }]', database units $dbu"
    }
    set extra [lmap path [gridtest::files_under $folder] {
        if {[file tail $path] in $gridtest::files} continue
        set path
    }]
    gridtest::check "export leaves no other file" {[llength $extra] == 0} "found $extra"
    set export [gridtest::read_export $folder]
    gridtest::check "doily::digest matches the files" \
        {[gridtest::digest_pair] eq [gridtest::export_digests $folder]} \
        "doily::digest gives [doily::digest], the files [gridtest::export_digests $folder]"

    # apply
    set changes [file join $gridtest::work changes.tsv]
    set list [gridtest::good_list $export $changes]
    puts "rows:\n[gridtest::row_text [dict get $list rows]]"
    set output [file join $gridtest::work output.odb]
    doily::apply -changes $changes -output $output
    gridtest::check "output database is written" {[file isfile $output]}
    gridtest::check "input .odb file is unchanged" {[gridtest::file_sha256 $odb] eq $input_sha}
    set left [lmap path [gridtest::files_under $gridtest::work] {
        if {$path eq $output || $path eq $changes || [string match $folder/* $path]} continue
        set path
    }]
    gridtest::check "apply leaves no other file" {[llength $left] == 0} "found $left"

    set difference [gridtest::shape_difference $odb $output]
    set expected [gridtest::expected_shapes $odb [dict get $list rows] [dict get $list template]]
    set added [gridtest::geometry [dict get $difference added]]
    gridtest::check "output holds the new shapes and no others" {$added eq $expected} \
        "added:\n[join $added \n]\nexpected:\n[join $expected \n]"
    gridtest::check "output keeps every shape of the input" {[llength [dict get $difference removed]] == 0} \
        "removed: [dict get $difference removed]"
}
