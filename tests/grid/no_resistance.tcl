source [file join [file dirname [info script]] session.tcl]

gridtest::run {
    gridtest::load_session

    # the highest routing layer that carries a supply stripe
    set layer ""
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
                    continue
                }
                set candidate [$box getTechLayer]
                if {$layer eq "" || [$candidate getRoutingLevel] > [$layer getRoutingLevel]} {
                    set layer $candidate
                }
            }
        }
    }
    if {$layer eq ""} {
        error "the block has no supply stripe"
    }
    set resistance [$layer getResistance]
    gridtest::check "[$layer getName] has a resistance to begin with" {$resistance > 0}

    $layer setResistance 0.0
    gridtest::expect_stop "grid layer without resistance" "resistance|[gridtest::literal [$layer getName]]" {
        gridtest::export [file join $gridtest::work no_resistance]
    }

    $layer setResistance $resistance
    gridtest::control_export [file join $gridtest::work export]
}
