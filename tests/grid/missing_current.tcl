source [file join [file dirname [info script]] session.tcl]

# a copy of a Liberty file without one cell, or the file itself where it lacks the cell
proc without_cell {path cell folder} {
    if {[string match *.gz $path]} {
        set text [exec gzip -dc $path]
    } else {
        set text [gridtest::read_text $path]
    }
    set pattern [string map [list NAME [gridtest::literal $cell]] {cell\s*\(\s*"?NAME"?\s*\)\s*[\{]}]
    if {![regexp -indices $pattern $text match]} {
        return $path
    }
    set depth 0
    set end [lindex $match 1]
    for {set index $end} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" {incr depth}
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    break
                }
            }
        }
    }
    file mkdir $folder
    set copy [file join $folder [file rootname [file tail $path]]]
    if {![string match *.gz $path]} {
        set copy [file join $folder [file tail $path]]
    }
    gridtest::write_text $copy [string replace $text [lindex $match 0] $index ""]
    return $copy
}

gridtest::run {
    # the logic cell with the fewest placed instances
    set database [gridtest::open_database [gridtest::setting odb]]
    set count [dict create]
    foreach inst [[[$database getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {![$inst isPlaced] || [$master getType] ne "CORE"} {
            continue
        }
        set signals [lmap term [$master getMTerms] {
            if {[$term getSigType] ni {SIGNAL CLOCK}} continue
            set term
        }]
        if {[llength $signals] > 0} {
            dict lappend count [$master getName] [$inst getName]
        }
    }
    odb::dbDatabase_destroy $database
    set cell ""
    foreach name [lsort [dict keys $count]] {
        if {$cell eq "" || [llength [dict get $count $name]] < [llength [dict get $count $cell]]} {
            set cell $name
        }
    }
    gridtest::check "the database has a logic cell" {$cell ne ""}
    set instances [dict get $count $cell]
    puts "removing $cell, placed as [join $instances { }]"

    set libraries [dict create]
    foreach corner {slow typical fast} {
        set paths {}
        set removed 0
        foreach path [gridtest::setting libs_$corner] {
            set copy [without_cell $path $cell [file join $gridtest::work $corner]]
            if {$copy ne $path} {
                incr removed
            }
            lappend paths $copy
        }
        gridtest::check "$cell is removed from the $corner Liberty" {$removed > 0}
        dict set libraries $corner $paths
    }
    gridtest::load_session -libraries $libraries
    gridtest::check "no Liberty cell $cell is loaded" {[llength [get_lib_cells -quiet */$cell]] == 0}

    set pattern [join [lmap name [list $cell {*}$instances] {gridtest::literal $name}] |]
    gridtest::expect_stop "instance without a current" $pattern {
        gridtest::export [file join $gridtest::work export]
    }
}
