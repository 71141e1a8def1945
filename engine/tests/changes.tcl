namespace eval changes {}

proc changes::sha256 {text} {
    return [lindex [exec sha256sum << $text] 0]
}

proc changes::file_text {path} {
    set channel [open $path rb]
    set text [read $channel]
    close $channel
    return $text
}

proc changes::export_digests {folder} {
    set tech [sha256 [file_text [file join $folder tech]]]
    set start [sha256 "[file_text [file join $folder grid]][file_text [file join $folder shapes]]"]
    return [list $tech $start]
}

# header lines and rows of a list, each row a list of fields
proc changes::parse {path} {
    set header {}
    set rows {}
    set trailer {}
    foreach line [split [string trimright [file_text $path] "\n"] "\n"] {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            strap - via {lappend rows $fields}
            end {set trailer $fields}
            default {lappend header $line}
        }
    }
    return [dict create header $header rows $rows trailer $trailer]
}

proc changes::row_text {rows} {
    set text ""
    foreach row $rows {append text [join $row "\t"] "\n"}
    return $text
}

# header lines as given, the rows, and a trailer computed here unless one is given
proc changes::write {path header rows {trailer {}}} {
    if {$trailer eq ""} {
        set trailer [list end [llength $rows] [sha256 [row_text $rows]]]
    }
    set channel [open $path w]
    fconfigure $channel -translation lf
    foreach line $header {puts $channel $line}
    puts -nonewline $channel [row_text $rows]
    if {$trailer ne "none"} {puts $channel [join $trailer "\t"]}
    close $channel
}

# header of a list for an export, its first and tool lines taken from a list the engine wrote where one is given
proc changes::header_for {folder {template {}}} {
    lassign [export_digests $folder] tech start
    set first "doily-changes\t1\tdbu\t4000"
    set tool "tool\tdoily\t1"
    if {$template ne "" && [file exists $template]} {
        set lines [dict get [parse $template] header]
        set first [lindex $lines 0]
        foreach line $lines {
            if {[string match "tool\t*" $line]} {set tool $line}
        }
    }
    set block ""
    foreach line [split [file_text [file join $folder grid]] "\n"] {
        if {[string match "block\t*" $line]} {set block [lindex [split $line "\t"] 1]}
    }
    return [list $first $tool "block\t$block" "tech\t$tech" "start\t$start" "target\tVDD\t1" "target\tVSS\t1"]
}

proc changes::strap {id group net layer box {hot_spot u0} {gain 0}} {
    return [list strap $id $group $net $layer {*}$box $hot_spot $gain]
}

proc changes::via {id group net cut_layer x y rows columns x_pitch y_pitch cut_width cut_height below above {hot_spot u0} {gain 0}} {
    return [list via $id $group $net $cut_layer $x $y $rows $columns $x_pitch $y_pitch $cut_width $cut_height \
        {*}$below {*}$above $hot_spot $gain]
}

# the export with the kept rows of a list added as grid records
proc changes::apply_to_export {source target list_path} {
    file delete -force $target
    file mkdir $target
    foreach name {tech grid loads shapes nets tracks} {
        file copy [file join $source $name] [file join $target $name]
    }
    set channel [open [file join $target grid] a]
    fconfigure $channel -translation lf
    foreach row [dict get [parse $list_path] rows] {
        if {[lindex $row 0] eq "strap"} {
            lassign $row - - - net layer x1 y1 x2 y2
            puts $channel [join [list wire $net $layer $x1 $y1 $x2 $y2 STRIPE] "\t"]
        } else {
            puts $channel [join [concat [list via [lindex $row 3] edit_via] [lrange $row 4 20]] "\t"]
        }
    }
    close $channel
}

# metal pieces of an export for the join and short checks, from every supply and signal shape, with the
# landing boxes of each via joined
namespace eval geometry {
    variable bin 4000
}

proc geometry::load {folder} {
    variable pieces
    variable bins
    variable links
    set pieces {}
    set bins [dict create]
    set links {}
    foreach line [split [changes::file_text [file join $folder grid]] "\n"] {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            wire {
                lassign $fields - net layer x1 y1 x2 y2
                add $net $layer [list $x1 $y1 $x2 $y2] old
            }
            via {
                lassign $fields - net - cut_layer
                lassign [testexport::via_layers $cut_layer] below above
                set first [add $net $below [lrange $fields 12 15] old]
                set second [add $net $above [lrange $fields 16 19] old]
                lappend links $first $second
            }
        }
    }
    foreach line [split [changes::file_text [file join $folder shapes]] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] in {wire pin}} {
            lassign $fields - net layer x1 y1 x2 y2
            if {[string match V* $layer]} continue
            add $net $layer [list $x1 $y1 $x2 $y2] old
        }
    }
}

proc geometry::add {net layer box age} {
    variable pieces
    variable bins
    variable bin
    set id [llength $pieces]
    lappend pieces [list $net $layer $box $age]
    lassign $box x1 y1 x2 y2
    for {set bx [expr {int(floor(double($x1) / $bin))}]} {$bx <= int(floor(double($x2) / $bin))} {incr bx} {
        for {set by [expr {int(floor(double($y1) / $bin))}]} {$by <= int(floor(double($y2) / $bin))} {incr by} {
            dict lappend bins $layer,$bx,$by $id
        }
    }
    return $id
}

proc geometry::touching {id} {
    variable pieces
    variable bins
    variable bin
    lassign [lindex $pieces $id] - layer box
    lassign $box x1 y1 x2 y2
    set found {}
    for {set bx [expr {int(floor(double($x1) / $bin))}]} {$bx <= int(floor(double($x2) / $bin))} {incr bx} {
        for {set by [expr {int(floor(double($y1) / $bin))}]} {$by <= int(floor(double($y2) / $bin))} {incr by} {
            if {![dict exists $bins $layer,$bx,$by]} continue
            foreach other [dict get $bins $layer,$bx,$by] {
                if {$other == $id} continue
                lassign [lindex [lindex $pieces $other] 2] ox1 oy1 ox2 oy2
                if {$x1 <= $ox2 && $ox1 <= $x2 && $y1 <= $oy2 && $oy1 <= $y2} {lappend found $other}
            }
        }
    }
    return [lsort -unique -integer $found]
}

proc geometry::find {piece} {
    upvar 1 parent parent
    while {$parent($piece) != $piece} {set piece $parent($piece)}
    return $piece
}

# faults of the kept rows of a list: a shape that touches another net, a group that does not reach its
# own net's existing metal, a strap without a via at two places
proc geometry::check_list {list_path} {
    variable pieces
    variable links
    set faults {}
    set new {}
    set groups [dict create]
    set via_pieces {}
    foreach row [dict get [changes::parse $list_path] rows] {
        lassign $row kind id group net
        if {$kind eq "strap"} {
            set piece [add $net [lindex $row 4] [lrange $row 5 8] new]
            dict lappend groups $group $piece
            lappend new $piece $id strap
        } else {
            lassign [testexport::via_layers [lindex $row 4]] below above
            set first [add $net $below [lrange $row 13 16] new]
            set second [add $net $above [lrange $row 17 20] new]
            lappend links $first $second
            dict lappend groups $group $first $second
            lappend via_pieces $first $second
            lappend new $first $id via $second $id via
        }
    }

    # union of new pieces through contact and through their vias
    array set parent {}
    foreach {piece - -} $new {set parent($piece) $piece}
    foreach {first second} $links {
        if {[info exists parent($first)] && [info exists parent($second)]} {
            set parent([find $first]) [find $second]
        }
    }
    set reaches [dict create]
    foreach {piece id kind} $new {
        lassign [lindex $pieces $piece] net layer
        foreach other [touching $piece] {
            lassign [lindex $pieces $other] other_net - - age
            if {$other_net ne $net} {
                lappend faults "row $id ($kind on $layer) touches $other_net"
                continue
            }
            if {$age eq "new"} {
                set parent([find $piece]) [find $other]
            }
        }
    }
    foreach {piece id kind} $new {
        lassign [lindex $pieces $piece] net
        foreach other [touching $piece] {
            lassign [lindex $pieces $other] other_net - - age
            if {$age eq "old" && $other_net eq $net} {dict set reaches [find $piece] 1}
        }
    }
    foreach {piece id kind} $new {
        if {![dict exists $reaches [find $piece]]} {
            lappend faults "row $id ($kind) does not reach its net's existing grid"
        }
    }

    # two vias under each strap
    foreach {piece id kind} $new {
        if {$kind ne "strap"} continue
        set count 0
        foreach other [touching $piece] {
            if {$other in $via_pieces} {incr count}
        }
        if {$count < 2} {lappend faults "strap row $id lands on $count new via(s)"}
    }
    return [lsort -unique $faults]
}
