namespace eval testexport {
    variable dbu 4000
    variable records
    variable cut_layers {V1 {M1 M2} V2 {M2 M3} V3 {M3 M4} V4 {M4 M5} V5 {M5 M6} V6 {M6 M7}}
}

# records of one export in memory

proc testexport::start {block die} {
    variable records
    set records [dict create tech {} grid {} loads {} shapes {} nets {} tracks {} \
        block $block die $die resistance {}]
    dict lappend records grid [tsv block $block] [tsv die {*}$die]
}

proc testexport::tsv {args} {
    return [join $args "\t"]
}

proc testexport::add {file args} {
    variable records
    dict lappend records $file [tsv {*}$args]
}

proc testexport::supply {net kind volts} {
    add grid supply $net $kind $volts
}

proc testexport::wire {net layer box {kind STRIPE}} {
    add grid wire $net $layer {*}$box $kind
}

# a via array centred on (x, y) with absolute landing boxes
proc testexport::via {net name cut_layer x y rows columns x_pitch y_pitch cut_width cut_height below above} {
    add grid via $net $name $cut_layer $x $y $rows $columns $x_pitch $y_pitch $cut_width $cut_height {*}$below {*}$above
}

proc testexport::pin {net layer box} {
    add grid pin $net $layer {*}$box
}

proc testexport::macro_pin {instance net layer box} {
    add grid macro_pin $instance $net $layer {*}$box
}

# pins is a list of {net layer box}
proc testexport::instance {name master box amperes kind pins} {
    add loads instance $name $master {*}$box $amperes $kind
    foreach pin $pins {
        lassign $pin net layer pin_box
        add loads instance_pin $name $net $layer {*}$pin_box
    }
}

proc testexport::signal_wire {net layer box {flags -}} {
    add shapes wire $net $layer {*}$box $flags
}

proc testexport::obstruction {instance layer box} {
    add shapes obstruction $instance $layer {*}$box
}

proc testexport::blockage {layer box} {
    add shapes blockage $layer {*}$box
}

proc testexport::signal_net {name setup hold {clock 0} {dont_touch 0}} {
    add nets net $name $setup $hold $clock $dont_touch
}

# a layer's resistance replaced, 0 standing for a layer with none
proc testexport::set_resistance {layer value} {
    variable records
    dict set records resistance $layer $value
}

# technology: ASAP7-like layers at 4000 database units per micron

proc testexport::tech_lines {} {
    variable dbu
    variable records
    set resistance [dict get $records resistance]
    set lines [list [tsv manufacturing_grid 4]]

    # layer level direction pitch offset width min_width max_width spacing ohm_per_square
    set routing {
        M1 1 V 144 0 72 72 8000 72 1.27
        M2 2 H 144 0 72 72 8000 72 0.83
        M3 3 V 144 0 72 72 8000 72 0.65
        M4 4 H 192 12 96 96 8000 96 0.49
        M5 5 V 192 0 96 96 16000 96 0.46
        M6 6 H 256 0 128 128 16000 128 0.38
        M7 7 V 256 0 128 128 16000 128 0.40
    }
    foreach {layer level direction pitch offset width min_width max_width spacing ohm} $routing {
        if {[dict exists $resistance $layer]} {set ohm [dict get $resistance $layer]}
        lappend lines [tsv routing $layer $level $direction $pitch $offset $width $min_width $max_width $spacing $ohm]
    }
    lappend lines [tsv width_table M2 72 360 648 936 1224 1512]
    lappend lines [tsv width_table M3 72 360 648 936 1224 1512]
    lappend lines [tsv width_table M4 96 480 864 1248 1632]
    lappend lines [tsv width_table M5 96 480 864 1248 1632 2016 2400 2784 3168 3552 3936]
    lappend lines [tsv width_table M6 128 640 1152 1664 2176]
    lappend lines [tsv width_table M7 128 640 1152 1664 2176]

    # wide metal keeps a wider space, on M5 only over a parallel run above 0.5 um
    foreach {layer width run spacing} {
        M4 0 0 96   M4 100 0 288
        M5 0 0 96   M5 0 2000 96   M5 100 0 96   M5 100 2000 288
        M6 0 0 128  M6 132 0 288
        M7 0 0 128  M7 132 0 288
    } {
        lappend lines [tsv spacing_table $layer $width $run $spacing]
    }
    lappend lines [tsv eol M5 160 100 160]
    lappend lines [tsv eol M6 200 150 160]
    lappend lines [tsv eol M7 200 150 160]

    # cut level below above width length spacing ohm_per_cut, resistances from set_layer_rc of the ORFS asap7 platform
    set cuts {
        V1 1 M1 M2 72 72 72 17.2
        V2 2 M2 M3 72 72 72 17.2
        V3 3 M3 M4 72 96 72 17.2
        V4 4 M4 M5 96 96 136 11.8
        V5 5 M5 M6 96 128 136 11.8
        V6 6 M6 M7 128 128 136 8.2
    }
    foreach {layer level below above width length spacing ohm} $cuts {
        if {[dict exists $resistance $layer]} {set ohm [dict get $resistance $layer]}
        lappend lines [tsv cut $layer $level $below $above $width $length $spacing $ohm]
        lappend lines [tsv cut_class $layer Vx $width $length 1]
    }

    # the V5 bars of the ASAP7 technology LEF's cut classes
    foreach {class length cuts} {Vx_0p480 640 4 Vx_0p864 1152 8 Vx_1p248 1664 12 Vx_1p632 2176 16} {
        lappend lines [tsv cut_class V5 $class 96 $length $cuts]
    }
    foreach {layer end} {V1 20 V2 20 V3 20 V4 40 V5 40 V6 40} {
        lappend lines [tsv enclosure $layer Vx below $end 0] [tsv enclosure $layer Vx above $end 0]
    }
    foreach class {Vx_0p480 Vx_0p864 Vx_1p248 Vx_1p632} {
        lappend lines [tsv enclosure V5 $class below 0 0] [tsv enclosure V5 $class above 0 0]
    }

    # fixed vias with their landing boxes and one cut
    set vias {
        VIA12 M1 V1 M2 {-36 -56 36 56} {-56 -36 56 36} {-36 -36 36 36}
        VIA23 M2 V2 M3 {-56 -36 56 36} {-36 -56 36 56} {-36 -36 36 36}
        VIA34 M3 V3 M4 {-36 -68 36 68} {-80 -48 80 48} {-36 -48 36 48}
        VIA45 M4 V4 M5 {-88 -48 88 48} {-48 -88 48 88} {-48 -48 48 48}
        VIA56 M5 V5 M6 {-48 -104 48 104} {-48 -104 48 104} {-48 -64 48 64}
        VIA67 M6 V6 M7 {-104 -64 104 64} {-64 -104 64 104} {-64 -64 64 64}
    }
    foreach {name below cut above below_box above_box cut_box} $vias {
        lappend lines [tsv via $name $below $cut $above {*}$below_box {*}$above_box]
        lappend lines [tsv via_cut $name {*}$cut_box]
    }
    return $lines
}

proc testexport::track_lines {} {
    variable records
    lassign [dict get $records die] x1 y1 x2 y2
    set lines {}
    foreach {layer axis pitch offset} {M1 X 144 0 M2 Y 144 0 M3 X 144 0 M4 Y 192 12 M5 X 192 0 M6 Y 256 0 M7 X 256 0} {
        if {$axis eq "X"} {set low $x1; set high $x2} else {set low $y1; set high $y2}
        set first [expr {$low + $offset}]
        set count [expr {($high - $first) / $pitch + 1}]
        lappend lines [tsv track $layer $axis $first $count $pitch]
    }
    return $lines
}

proc testexport::write_file {path format lines} {
    variable dbu
    set channel [open $path w]
    fconfigure $channel -translation lf -encoding utf-8
    puts $channel [tsv doily-$format 1 dbu $dbu]
    if {[llength $lines]} {puts $channel [join $lines "\n"]}
    close $channel
}

proc testexport::write {folder} {
    variable records
    file delete -force $folder
    file mkdir $folder
    write_file [file join $folder tech] tech [tech_lines]
    write_file [file join $folder grid] grid [dict get $records grid]

    set loads [list [tsv corner typical 0.7]]
    set pins 0
    foreach line [dict get $records loads] {
        if {[string match "instance_pin\t*" $line]} {incr pins}
    }
    lappend loads [tsv annotation $pins $pins]
    write_file [file join $folder loads] loads [concat $loads [dict get $records loads]]

    write_file [file join $folder shapes] shapes [dict get $records shapes]
    set nets [list [tsv clock core_clock 1.0] [tsv wns setup slow 0.06] [tsv wns hold fast 0.02]]
    write_file [file join $folder nets] nets [concat $nets [dict get $records nets]]
    write_file [file join $folder tracks] tracks [track_lines]
}

# routing layers below and above a cut layer

proc testexport::via_layers {cut_layer} {
    variable cut_layers
    return [dict get $cut_layers $cut_layer]
}

# cut boxes of a via array centred on its origin
proc testexport::via_cuts {x y rows columns x_pitch y_pitch cut_width cut_height} {
    set boxes {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set cx [expr {$x + ($column - ($columns - 1) / 2.0) * $x_pitch}]
            set cy [expr {$y + ($row - ($rows - 1) / 2.0) * $y_pitch}]
            lappend boxes [list [expr {$cx - $cut_width / 2.0}] [expr {$cy - $cut_height / 2.0}] \
                [expr {$cx + $cut_width / 2.0}] [expr {$cy + $cut_height / 2.0}]]
        }
    }
    return $boxes
}

# the L-shaped grid of the cut-class test: on each net one M5 wire and one M6 wire joined by one V5 via
# of bars 0.024 x 0.288 um, a supply pin at the M6 end and the load 2 um from the via near the M5 end.
# the load pin lies wholly on the wire, so the unloaded stub beyond it keeps the result free of how a pin
# hanging over a wire end is read

proc testexport::l_grid {block {bars 2} {current 0.005}} {
    start $block {0 0 98000 48000}
    supply VDD POWER 0.7
    supply VSS GROUND 0.0
    foreach {net dx dy} {VDD 0 0 VSS 8000 -16000} {
        set x [expr {40000 + $dx}]
        set y [expr {40000 + $dy}]
        wire $net M5 [list [expr {$x - 240}] [expr {$y - 9000}] [expr {$x + 240}] [expr {$y + 576}]]
        wire $net M6 [list [expr {$x - 240}] [expr {$y - 576}] [expr {$x + 16000}] [expr {$y + 576}]]
        set landing [list [expr {$x - 240}] [expr {$y - 576}] [expr {$x + 240}] [expr {$y + 576}]]
        via $net stock_v5_bars V5 $x $y 1 $bars 240 0 96 1152 $landing $landing
        pin $net M6 [list [expr {$x + 16000 - 400}] [expr {$y - 576}] [expr {$x + 16000 + 400}] [expr {$y + 576}]]
        dict set ends $net [list [expr {$x - 240}] [expr {$y - 8000 - 48}] [expr {$x + 240}] [expr {$y - 8000 + 48}]]
    }
    instance load0 DECAPx10_ASAP7_75t_R {40000 16000 48000 32000} $current cell \
        [list [list VDD M5 [dict get $ends VDD]] [list VSS M5 [dict get $ends VSS]]]
}

# the pin-fed mesh: the stock M1 and M2 rails, M5 and M6 stripes, via stacks from the rails to M5, bar vias
# from M5 to M6, and supply pins on M6 about 40 um apart

proc testexport::mesh_grid {block width_um height_um {seed 1}} {
    variable dbu
    variable mesh
    expr {srand($seed)}
    set width [expr {$width_um * $dbu}]
    set height [expr {$height_um * $dbu}]
    start $block [list 0 0 $width $height]
    supply VDD POWER 0.7
    supply VSS GROUND 0.0

    # rails every 0.27 um from 0.54 um, VSS on even ones
    set rails {}
    for {set y 2160} {$y <= $height - 2160} {incr y 1080} {
        set net [expr {[llength $rails] / 2 % 2 ? "VDD" : "VSS"}]
        lappend rails $net $y
        foreach layer {M1 M2} {
            wire $net $layer [list 0 [expr {$y - 36}] $width [expr {$y + 36}]] FOLLOWPIN
        }
    }

    # M5 stripes 0.12 um wide at a 2.16 um pitch, VSS 0.192 um to the right of VDD
    set columns {}
    for {set x 6240} {$x + 1008 <= $width} {incr x 8640} {
        lappend columns VDD $x VSS [expr {$x + 768}]
    }
    foreach {net x} $columns {
        wire $net M5 [list [expr {$x - 240}] 0 [expr {$x + 240}] $height]
    }

    # M6 stripes 0.288 um wide at a 4.32 um pitch
    set stripes {}
    for {set y 6592} {$y + 2112 <= $height} {incr y 17280} {
        lappend stripes VDD $y VSS [expr {$y + 1536}]
    }
    foreach {net y} $stripes {
        wire $net M6 [list 0 [expr {$y - 576}] $width [expr {$y + 576}]]
    }

    # stacks from the rails to M5
    foreach {net x} $columns {
        foreach {rail_net y} $rails {
            if {$rail_net ne $net} continue
            via $net stack_v1 V1 $x $y 1 1 0 0 72 72 \
                [list [expr {$x - 56}] [expr {$y - 36}] [expr {$x + 56}] [expr {$y + 36}]] \
                [list [expr {$x - 56}] [expr {$y - 36}] [expr {$x + 56}] [expr {$y + 36}]]
            via $net stack_v2 V2 $x $y 1 1 0 0 72 72 \
                [list [expr {$x - 56}] [expr {$y - 36}] [expr {$x + 56}] [expr {$y + 36}]] \
                [list [expr {$x - 36}] [expr {$y - 56}] [expr {$x + 36}] [expr {$y + 56}]]
            via $net stack_v3 V3 $x $y 1 1 0 0 72 96 \
                [list [expr {$x - 36}] [expr {$y - 68}] [expr {$x + 36}] [expr {$y + 68}]] \
                [list [expr {$x - 80}] [expr {$y - 48}] [expr {$x + 80}] [expr {$y + 48}]]
            via $net stack_v4 V4 $x $y 1 1 0 0 96 96 \
                [list [expr {$x - 88}] [expr {$y - 48}] [expr {$x + 88}] [expr {$y + 48}]] \
                [list [expr {$x - 240}] [expr {$y - 88}] [expr {$x + 240}] [expr {$y + 88}]]
        }
    }

    # M5 to M6 at every crossing of a net's stripes
    foreach {net x} $columns {
        foreach {stripe_net y} $stripes {
            if {$stripe_net ne $net} continue
            set landing [list [expr {$x - 240}] [expr {$y - 576}] [expr {$x + 240}] [expr {$y + 576}]]
            via $net stock_v5_bars V5 $x $y 1 2 240 0 96 1152 $landing $landing
        }
    }

    # supply pins over the M6 crossing nearest each point of a 40 um array
    set pins {}
    for {set py [expr {20 * $dbu}]} {$py < $height} {incr py [expr {40 * $dbu}]} {
        for {set px [expr {20 * $dbu}]} {$px < $width} {incr px [expr {40 * $dbu}]} {
            foreach net {VDD VSS} {
                set best {}
                foreach {column_net x} $columns {
                    if {$column_net ne $net} continue
                    foreach {stripe_net y} $stripes {
                        if {$stripe_net ne $net} continue
                        set distance [expr {abs($x - $px) + abs($y - $py)}]
                        if {$best eq "" || $distance < [lindex $best 0]} {set best [list $distance $x $y]}
                    }
                }
                lassign $best - x y
                set box [list [expr {$x - 240}] [expr {$y - 576}] [expr {$x + 240}] [expr {$y + 576}]]
                pin $net M6 $box
                lappend pins $net $box
            }
        }
    }

    # a cell every 2.16 um of each row, about 1.6 W/mm2 with a patch at three times that
    set count 0
    set total 0.0
    set rail_list $rails
    for {set index 0} {$index + 3 < [llength $rail_list]} {incr index 2} {
        set low_net [lindex $rail_list $index]
        set low [lindex $rail_list [expr {$index + 1}]]
        set high [lindex $rail_list [expr {$index + 3}]]
        set high_net [lindex $rail_list [expr {$index + 2}]]
        for {set x 1200} {$x + 4320 <= $width} {incr x 8640} {
            set amperes [expr {(0.25 + 2.25 * rand()) * 1e-6}]
            if {$x > $width * 0.55 && $x < $width * 0.75 && $low > $height * 0.4 && $low < $height * 0.6} {
                set amperes [expr {$amperes * 3}]
            }
            set amperes [format %.6g $amperes]
            set total [expr {$total + $amperes}]
            set x2 [expr {$x + 4320}]
            instance u$count DFFHQNx1_ASAP7_75t_R [list $x $low $x2 $high] $amperes cell [list \
                [list $low_net M1 [list $x [expr {$low - 36}] $x2 [expr {$low + 36}]]] \
                [list $high_net M1 [list $x [expr {$high - 36}] $x2 [expr {$high + 36}]]]]
            incr count
        }
    }

    # signal wires on tracks clear of the stripes
    set k 0
    while {$k < 40} {
        if {$k % 2} {
            set layer M5
            set centre [expr {(int(rand() * ($width / 192 - 2)) + 1) * 192}]
            set others $columns
            set clearance 700
        } else {
            set layer M6
            set centre [expr {(int(rand() * ($height / 256 - 2)) + 1) * 256}]
            set others $stripes
            set clearance 1000
        }
        set clear 1
        foreach {- position} $others {
            if {abs($position - $centre) < $clearance} {set clear 0}
        }
        if {!$clear} continue
        set net sig$k
        signal_net $net [format %.3f [expr {0.1 + 0.5 * rand()}]] [format %.3f [expr {0.05 + 0.1 * rand()}]]
        if {$layer eq "M5"} {
            set y [expr {int(rand() * ($height - 40000) / 4) * 4}]
            signal_wire $net M5 [list [expr {$centre - 48}] $y [expr {$centre + 48}] [expr {$y + 20000}]]
        } else {
            set x [expr {int(rand() * ($width - 40000) / 4) * 4}]
            signal_wire $net M6 [list $x [expr {$centre - 64}] [expr {$x + 20000}] [expr {$centre + 64}]]
        }
        incr k
    }
    set mesh [dict create columns $columns stripes $stripes rails $rails pins $pins cells $count total $total]
}
