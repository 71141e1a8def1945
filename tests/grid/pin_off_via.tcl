source [file join [file dirname [info script]] session.tcl]

proc covers {box x y} {
    lassign $box x1 y1 x2 y2
    return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

# the nearest place along the wire under the pin where the box covers no via and no wire end of its net
proc off_via {net layer box} {
    set wires {}
    set nodes {}
    set ends {}
    foreach shape [gridtest::supply_shapes $net] {
        if {[lindex $shape 0] eq "wire"} {
            lassign $shape - - wire_layer x1 y1 x2 y2
            if {$wire_layer eq $layer} {
                lappend wires [list $x1 $y1 $x2 $y2]
                if {$x2 - $x1 >= $y2 - $y1} {
                    lappend ends [list $x1 [expr {($y1 + $y2) / 2}]] [list $x2 [expr {($y1 + $y2) / 2}]]
                } else {
                    lappend ends [list [expr {($x1 + $x2) / 2}] $y1] [list [expr {($x1 + $x2) / 2}] $y2]
                }
            }
        } else {
            foreach part [lindex $shape 4] {
                if {[lindex $part 0] eq $layer} {
                    lappend nodes [lrange $part 1 4]
                }
            }
        }
    }
    lassign $box x1 y1 x2 y2
    set under ""
    foreach wire $wires {
        if {[gridtest::inside $box $wire]} {
            set under $wire
            break
        }
    }
    if {$under eq ""} {
        error "the pin box $box lies on no single wire of [$net getName]"
    }
    lassign $under u1 v1 u2 v2
    set horizontal [expr {$u2 - $u1 >= $v2 - $v1}]
    set step [expr {$horizontal ? ($x2 - $x1) / 2 : ($y2 - $y1) / 2}]
    set best ""
    for {set offset [expr {-($u2 - $u1 + $v2 - $v1)}]} {$offset <= $u2 - $u1 + $v2 - $v1} {incr offset $step} {
        set moved [expr {$horizontal ? [gridtest::shift $box $offset 0] : [gridtest::shift $box 0 $offset]}]
        if {![gridtest::inside $moved $under]} {
            continue
        }
        set clear 1
        foreach node $nodes {
            if {[gridtest::overlaps $moved $node 0]} {
                set clear 0
            }
        }
        foreach end $ends {
            if {[covers $moved {*}$end]} {
                set clear 0
            }
        }
        if {$clear && ($best eq "" || abs($offset) < abs([lindex $best 0]))} {
            set best [list $offset $moved]
        }
    }
    if {$best eq ""} {
        error "no place on the wire under $box covers no node of [$net getName]"
    }
    return [lindex $best 1]
}

proc replace_pin {bterm bpin layer box} {
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus $status
    return $bpin
}

gridtest::run {
    gridtest::load_session
    set block [ord::get_db_block]

    set bpin ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "POWER"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            foreach candidate [$bterm getBPins] {
                if {$bpin eq ""} {
                    set bpin $candidate
                    set pin_net $net
                    set pin_term $bterm
                }
            }
        }
    }
    if {$bpin eq ""} {
        error "the block has no power pin"
    }
    set pin_box [lindex [$bpin getBoxes] 0]
    set layer [$pin_box getTechLayer]
    set box [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    set moved [off_via $pin_net [$layer getName] $box]
    puts "pin of [$pin_net getName] on [$layer getName] moved from $box to $moved"

    set bpin [replace_pin $pin_term $bpin $layer $moved]
    gridtest::expect_stop "supply pin off its via" {pin|node|via|source|cover} {
        gridtest::export [file join $gridtest::work moved_pin]
    }

    replace_pin $pin_term $bpin $layer $box
    gridtest::control_export [file join $gridtest::work export]
}
