namespace eval baseline {
    variable vdd_x 4800
    variable rows {VDD 4096 VDD 10240 VDD 16384 VDD 22528 VSS 28672 VSS 34816}
    variable kit_rules [file join [file dirname [file normalize [info script]]] .. rules asap7.tsv]
}

# a block 10 um high at 4000 units a micron. M5 carries 0.12 um stock stripes over the whole height, VDD at
# x = 4800 and VSS at vss_x, M6 carries 0.288 um stripes across the die, VDD at y = 4096, 10240, 16384 and
# 22528 and VSS at 28672 and 34816, with a V5 bar via at each crossing of one net. The nets' M6 rows do not
# overlap, so a VDD strap on M5 never runs beside the end of a VSS strap. The supply pins sit on the
# crossings at (4800, 4096) and (vss_x, 28672)
proc baseline::export {name width vss_x extra_vdd script} {
    variable vdd_x
    variable rows
    set path [commands::folder baseline_$name]
    testexport::start baseline [list 0 0 $width 40000]
    testexport::supply VDD POWER 0.7
    testexport::supply VSS GROUND 0.0
    set columns [list VDD $vdd_x VSS $vss_x]
    foreach x $extra_vdd {lappend columns VDD $x}
    foreach {net x} $columns {
        testexport::wire $net M5 [list [expr {$x - 240}] 1024 [expr {$x + 240}] 38976]
    }
    foreach {net y} $rows {
        testexport::wire $net M6 [list 0 [expr {$y - 576}] $width [expr {$y + 576}]]
        foreach {column_net x} $columns {
            if {$column_net ne $net} continue
            testexport::via $net stock_v5_bars V5 $x $y 1 2 240 0 96 1152 [landing $x $y] [landing $x $y]
        }
    }
    testexport::pin VDD M6 [landing $vdd_x 4096]
    testexport::pin VSS M6 [landing $vss_x 28672]
    testexport::instance load0 DFFHQNx1_ASAP7_75t_R {1000 19000 6000 21000} 0.001 cell [list \
        [list VDD M5 [list [expr {$vdd_x - 240}] 19952 [expr {$vdd_x + 240}] 20048]] \
        [list VSS M5 [list [expr {$vss_x - 240}] 19952 [expr {$vss_x + 240}] 20048]]]
    uplevel 1 $script
    testexport::write $path
    return $path
}

proc baseline::landing {x y} {
    return [list [expr {$x - 240}] [expr {$y - 576}] [expr {$x + 240}] [expr {$y + 576}]]
}

proc baseline::signal {net layer box} {
    testexport::signal_wire $net $layer $box
    testexport::signal_net $net 0.5 0.5
}

proc baseline::plan {name export args} {
    set out [commands::folder baseline_${name}_plan]
    set result [commands::doily plan --export $export --out $out --policy baseline --threads 2 {*}$args]
    commands::expect_exit $result 0 "doily plan --policy baseline of $name"
    return $out
}

# straps of a layer as {centre net width low high group}, across and along the layer's direction
proc baseline::straps {out layer} {
    set straps {}
    foreach row [dict get [changes::parse [file join $out changes.tsv]] rows] {
        if {[lindex $row 0] ne "strap" || [lindex $row 4] ne $layer} continue
        lassign $row - - group net - x1 y1 x2 y2
        if {$layer in {M5 M7}} {
            lappend straps [list [expr {($x1 + $x2) / 2}] $net [expr {$x2 - $x1}] $y1 $y2 $group]
        } else {
            lappend straps [list [expr {($y1 + $y2) / 2}] $net [expr {$y2 - $y1}] $x1 $x2 $group]
        }
    }
    return $straps
}

# V5 via origins of each group, as {x y}
proc baseline::group_vias {out} {
    set vias [dict create]
    foreach row [dict get [changes::parse [file join $out changes.tsv]] rows] {
        if {[lindex $row 0] ne "via" || [lindex $row 4] ne "V5"} continue
        dict lappend vias [lindex $row 2] [lrange $row 5 6]
    }
    return $vias
}

# expected is a list of {centre net width first last}, first and last being the centres of the M6 stripes on
# which the strap ends. A strap end may lie anywhere on its stripe's 0.288 um and 0.05 um beyond, for the
# landing's enclosure, and a V5 via of the group must stand on each end's stripe. skip gives the net of lines
# whose straps are not measured, * for either. Any other strap is a fault
proc baseline::expect_m5 {out expected skip} {
    set faults {}
    set actual [dict create]
    foreach strap [straps $out M5] {
        dict lappend actual [lindex $strap 0] [lrange $strap 1 end]
    }
    set wanted [dict create]
    foreach strap $expected {
        dict lappend wanted [lindex $strap 0] [lrange $strap 1 end]
    }
    set vias [group_vias $out]

    dict for {centre list} $wanted {
        set found [expr {[dict exists $actual $centre] ? [lsort -integer -index 2 [dict get $actual $centre]] : {}}]
        set list [lsort -integer -index 2 $list]
        if {[llength $found] != [llength $list]} {
            lappend faults "x = $centre: [llength $found] strap(s) [lmap s $found {lrange $s 0 3}], expected [llength $list] [lmap s $list {lrange $s 0 3}]"
            continue
        }
        foreach strap $found want $list {
            lassign $strap net width low high group
            lassign $want want_net want_width first last
            if {$net ne $want_net || $width != $want_width} {
                lappend faults "x = $centre: $net strap $width wide, expected $want_net $want_width"
                continue
            }
            if {abs($low - $first) > 776 || abs($high - $last) > 776} {
                lappend faults "x = $centre: $net strap runs y $low to $high, expected from the stripe at $first to the one at $last"
            }
            foreach end [list $first $last] {
                set landed 0
                if {[dict exists $vias $group]} {
                    foreach origin [dict get $vias $group] {
                        lassign $origin x y
                        if {abs($x - $centre) <= $width / 2 && abs($y - $end) <= 576} {set landed 1}
                    }
                }
                if {!$landed} {lappend faults "x = $centre: group $group has no V5 via on the stripe at y = $end"}
            }
        }
    }
    dict for {centre found} $actual {
        if {[dict exists $wanted $centre]} continue
        if {[dict exists $skip $centre]} {
            foreach strap $found {
                if {![string match [dict get $skip $centre] [lindex $strap 0]]} {
                    lappend faults "x = $centre: [lindex $strap 0] strap on a [dict get $skip $centre] line"
                }
            }
            continue
        }
        lappend faults "x = $centre: unexpected strap(s) [lmap s $found {lrange $s 0 3}]"
    }
    if {[llength $faults]} {error [join $faults "; "]}
}

# the clean block of the 1.536 um pitch, 6.936 um wide
proc baseline::clean_export {} {
    return [commands::shared baseline_clean_export {baseline::export clean 27744 1728 {} {}}]
}

proc baseline::clean_plan {} {
    return [commands::shared baseline_clean_plan {baseline::plan clean [baseline::clean_export] --pitch 1.536}]
}

# pitch 1.44 um, step 0.72 um = 2880 units. Lines at 4800 + 2880 k, VDD on even k. The VSS stripe at 1920 is
# the layer's lowest, and a second VDD stripe at 23520 lies half a step off the lines, so neither may set the
# start. M5 widths: 2400 + 288 = 2688 <= 2880 and 2784 + 288 = 3072 > 2880, 288 being the M5 spacing of
# wires wider than 0.025 um over a run above 0.5 um, so 2400. Lines 6 and 7 lie beside the second stripe and
# lines -1 and 0 on the stock stripes, and are not measured. Line 8 at 27840 ends at 29040 inside the die at
# 29280, whose last track at 29184 is 1536 > 1440 from line 9. The M6 lines at 4096 + 2880 k fall between
# tracks, and each strap lies on a track within 128 of its line, the nearest
commands::test baseline.nets_take_turns {
    set export [baseline::export turns 29280 1920 23520 {}]
    set out [baseline::plan turns $export --pitch 1.44]
    foreach strap [baseline::straps $out M6] {
        lassign $strap y net
        set line [expr {round(($y - 4096) / 2880.0)}]
        set want [expr {$line % 2 ? "VSS" : "VDD"}]
        commands::expect {abs($y - 4096 - 2880 * $line) <= 128 && $y % 256 == 0 && $net eq $want} \
            "M6 $net strap at y = $y, not on the track nearest a $want line of 4096 + 2880 k"
    }
    baseline::expect_m5 $out {
        {7680 VSS 2400 28672 34816}
        {10560 VDD 2400 4096 22528}
        {13440 VSS 2400 28672 34816}
        {16320 VDD 2400 4096 22528}
        {19200 VSS 2400 28672 34816}
        {27840 VDD 2400 4096 22528}
    } {1920 VSS 4800 VDD 22080 VDD 24960 VSS}
}

# pitch 0.064 um: half of it, 0.032 um, is below the M5 pitch of 0.048 um (192 units) and the M6 pitch of
# 0.064 um (256 units), so the steps are 192 and 256 and each track is a line. 96 + 96 = 192 and
# 128 + 128 = 256 leave the minimum widths. Every M5 track from x = 9600 to 22848 is free: it lies at least
# 576 = 48 + 240 + 288 from a stock stripe's centre, 288 being the wide-wire spacing, and clear of the VDD
# pin's 1 um keep-out, which ends at 9040. An M6 line is free 928 = 64 + 576 + 288 from an M6 stripe's centre, so
# the VDD lines from 5120 to 9216, 11264 to 15360 and 17408 to 21504 cross the VDD M5 straps and each holds
# a strap
commands::test baseline.step_never_below_track_pitch {
    set export [baseline::export track_pitch 29280 1920 23520 {}]
    set out [baseline::plan track_pitch $export --pitch 0.064]
    set faults {}
    set seen [dict create]
    foreach strap [baseline::straps $out M5] {
        lassign $strap x net width low high
        set line [expr {($x - 4800) / 192.0}]
        set want [expr {$line == floor($line) && int($line) % 2 == 0 ? "VDD" : "VSS"}]
        if {$line != floor($line) || $net ne $want || $width != 96} {
            lappend faults "M5 strap at x = $x: $net, $width wide, expected $want on a track, 96 wide"
        }
        dict lappend seen $x $net
    }
    for {set x 9600} {$x <= 22848} {incr x 192} {
        set want [expr {($x - 4800) / 192 % 2 ? "VSS" : "VDD"}]
        if {![dict exists $seen $x] || [dict get $seen $x] ne $want} {
            lappend faults "track x = $x holds '[expr {[dict exists $seen $x] ? [dict get $seen $x] : {}}]', expected one $want strap"
        }
    }
    set seen [dict create]
    foreach strap [baseline::straps $out M6] {
        lassign $strap y net width
        set line [expr {($y - 4096) / 256.0}]
        set want [expr {$line == floor($line) && int($line) % 2 == 0 ? "VDD" : "VSS"}]
        if {$line != floor($line) || $net ne $want || $width != 128} {
            lappend faults "M6 strap at y = $y: $net, $width wide, expected $want on a track, 128 wide"
        }
        dict lappend seen $y $net
    }
    foreach {low high} {5120 9216 11264 15360 17408 21504} {
        for {set y $low} {$y <= $high} {incr y 512} {
            if {![dict exists $seen $y] || [lsort -unique [dict get $seen $y]] ne "VDD"} {
                lappend faults "M6 track y = $y holds '[expr {[dict exists $seen $y] ? [dict get $seen $y] : {}}]', expected VDD"
            }
        }
    }
    commands::expect {[llength $faults] == 0} "[llength $faults] fault(s): [join [lrange $faults 0 7] {; }]"
}

# pitch 1.536 um, step 3072, half a step 1536, lines at 4800 + 3072 k. M5 has four tracks only:
#   line 1 (VSS 7872) has 8448 at 576 and 6912 at 960, and takes 8448
#   line 2 (VDD 10944) is 1728 from 12672, further than half a step, and gets nothing
#   line 3 (VSS 14016) takes 12672 at 1344
#   lines 4 (VDD 17088) and 5 (VSS 20160) both have 18624 at exactly 1536, which holds one strap
# 2784 + 288 = 3072 <= 3072, so each strap is 2784 wide however free its neighbourhood
commands::test baseline.lines_go_to_nearest_track {
    set export [baseline::export snap 27744 1728 {} {}]
    free_tracks::set_tracks $export M5 {{X 6912 1 192} {X 8448 1 192} {X 12672 1 192} {X 18624 1 192}}
    set out [baseline::plan snap $export --pitch 1.536]
    set shared {}
    foreach strap [baseline::straps $out M5] {
        if {[lindex $strap 0] == 18624} {lappend shared $strap}
    }
    commands::expect {[llength $shared] == 1} "track 18624 holds [llength $shared] straps: [lmap s $shared {lrange $s 0 4}]"
    lassign [lindex $shared 0] - net width low high
    set first [expr {$net eq "VDD" ? 4096 : 28672}]
    set last [expr {$net eq "VDD" ? 22528 : 34816}]
    commands::expect {$width == 2784 && abs($low - $first) <= 776 && abs($high - $last) <= 776} \
        "the $net strap on track 18624 is $width wide from y $low to $high"
    baseline::expect_m5 $out {
        {8448 VSS 2784 28672 34816}
        {12672 VSS 2784 28672 34816}
    } {18624 *}
}

# widths at the 1.536 um pitch, step 3072: 2784 + 288 = 3072 fits, and then 2400 and 2016.
#   line 4 (VDD 17088) has a signal wire from x = 18480 along its whole run. 2784 would touch it,
#   2400 ends at 18288 (192 < 288 short), 2016 at 18096 (384) fits, so one 2016 strap from 4096 to 22528
#   line 6 (VDD 23232) is cut by a signal wire on it between the stripes at 10240 and 16384. Below the cut
#   2784 fits from 4096 to 10240. Above it a signal wire from x = 24624 runs beside the line from y = 15000,
#   so 2784 has no stretch with two connections there, and 2016 fills 16384 to 22528
commands::test baseline.narrower_width_fills_where_wide_cannot {
    set export [baseline::export widths 27744 1728 {} {
        baseline::signal side_a M5 {18480 2048 18576 25000}
        baseline::signal cut_b M5 {23184 12800 23280 13824}
        baseline::signal side_c M5 {24624 15000 24720 24000}
    }]
    set out [baseline::plan widths $export --pitch 1.536]
    baseline::expect_m5 $out {
        {7872 VSS 2784 28672 34816}
        {10944 VDD 2784 4096 22528}
        {14016 VSS 2784 28672 34816}
        {17088 VDD 2016 4096 22528}
        {20160 VSS 2784 28672 34816}
        {23232 VDD 2784 4096 10240}
        {23232 VDD 2016 16384 22528}
        {26304 VSS 2784 28672 34816}
    } {1728 VSS 4800 VDD}
}

# a strap runs from its first to its last connection on a free stretch, and a stretch with one connection
# has none. Signal wires 1024 units long lie on the lines between the M6 stripes:
#   line 2 (VDD 10944) cut between 4096 and 10240 keeps 10240 to 22528
#   line 4 (VDD 17088) cut below 10240 and above 16384 keeps 10240 to 16384
#   line 6 (VDD 23232) cut between every pair of stripes keeps nothing
#   line 3 (VSS 14016) cut between 28672 and 34816 keeps nothing
commands::test baseline.strap_spans_first_to_last_connection {
    set export [baseline::export extent 27744 1728 {} {
        baseline::signal cut_a M5 {10896 6656 10992 7680}
        baseline::signal cut_b M5 {17040 6656 17136 7680}
        baseline::signal cut_c M5 {17040 18944 17136 19968}
        baseline::signal cut_d M5 {23184 6656 23280 7680}
        baseline::signal cut_e M5 {23184 12800 23280 13824}
        baseline::signal cut_f M5 {23184 18944 23280 19968}
        baseline::signal cut_g M5 {13968 31232 14064 32256}
    }]
    set out [baseline::plan extent $export --pitch 1.536]
    baseline::expect_m5 $out {
        {7872 VSS 2784 28672 34816}
        {10944 VDD 2784 10240 22528}
        {17088 VDD 2784 10240 16384}
        {20160 VSS 2784 28672 34816}
        {26304 VSS 2784 28672 34816}
    } {1728 VSS 4800 VDD}
}

# the LEF's M5 width table allows 2784 and its maximum width is 4 um. A deck table that bars M5 wider
# than 0.48 um (1920 units), the row M5.W.2 alone or the kit's whole table, leaves 1632 as the widest,
# 1632 + 288 = 1920 <= 3072, on every line
commands::test baseline.deck_rules_bar_wide_strap {
    set vdd_span {4096 22528}
    set vss_span {28672 34816}
    foreach {name width} {none 2784 max_width 1632 kit 1632} {
        set expected {}
        foreach {x net} {7872 VSS 10944 VDD 14016 VSS 17088 VDD 20160 VSS 23232 VDD 26304 VSS} {
            lappend expected [list $x $net $width {*}[expr {$net eq "VDD" ? $vdd_span : $vss_span}]]
        }
        switch -- $name {
            none {set out [baseline::clean_plan]}
            max_width {
                set rules [free_tracks::rules_file baseline_max_width {{max_width M5 480 TEST.M5.W.2}}]
                set out [baseline::plan clean_max_width [baseline::clean_export] --pitch 1.536 --rules $rules]
            }
            kit {
                set out [baseline::plan clean_kit [baseline::clean_export] --pitch 1.536 --rules $baseline::kit_rules]
            }
        }
        if {[catch {baseline::expect_m5 $out $expected {1728 VSS 4800 VDD}} message]} {
            error "rules $name: $message"
        }
    }
}

# M6 is planned after M5, and its straps land on the M5 straps. At 1.536 um the M6 lines lie at
# 4096 + 3072 k, which puts VDD's on the stock stripes and the VSS line k = 9 at 31744 across the VSS M5
# straps of lines 1, 3, 5 and 7. M6 widths: 2176 + 288 = 2464 <= 3072, the table's widest. Its left end
# is not measured, as the VSS pin's keep-out reaches x = 5968 there
commands::test baseline.m6_straps_join_m5_straps {
    set out [baseline::clean_plan]
    set found {}
    foreach strap [baseline::straps $out M6] {
        lassign $strap y net width low high group
        set line [expr {($y - 4096) / 3072.0}]
        set want [expr {$line == floor($line) && int($line) % 2 == 0 ? "VDD" : "VSS"}]
        commands::expect {$line == floor($line) && $net eq $want} "M6 $net strap at y = $y, off the $want lines at 4096 + 3072 k"
        if {$y == 31744} {lappend found $strap}
    }
    commands::expect {[llength $found] == 1} "[llength $found] M6 straps at y = 31744: $found"
    lassign [lindex $found 0] y net width low high group
    commands::expect {$net eq "VSS" && $width == 2176} "the M6 strap at y = 31744 is $net, $width wide, expected VSS 2176"
    commands::expect {abs($high - 26304) <= 1392 + 200} "the M6 strap at y = 31744 ends at x = $high, not on the M5 strap at 26304"
    set landed {}
    set vias [baseline::group_vias $out]
    foreach origin [expr {[dict exists $vias $group] ? [dict get $vias $group] : {}}] {
        lassign $origin x
        foreach strap_x {7872 14016 20160 26304} {
            if {abs($x - $strap_x) <= 1392} {lappend landed $strap_x}
        }
    }
    commands::expect {[llength [lsort -unique $landed]] >= 2} \
        "the M6 strap's group lands on the M5 straps at [lsort -unique $landed], expected at least two of 7872, 14016, 20160 and 26304"
}

proc baseline::spacing {layer width run} {
    if {$layer eq "M5"} {
        return [expr {$width > 100 && $run > 2000 ? 288 : 96}]
    }
    return [expr {$width > 132 ? 288 : 128}]
}

# no strap within spacing of a signal wire, a routing blockage or a macro obstruction. The LEF spacing of
# two wires, one wider than 0.025 um (M5) or 0.033 um (M6), is 288 over a run above 0.5 um (always on M6),
# else 96 on M5 and 128 on M6. At 1.536 um:
#   line 2 (VDD 10944), signal wire from x = 12436: 2784 leaves 100, 2400 leaves 292, so 2400
#   line 4 (VDD 17088), blockage from x = 18632: 2784 leaves 152, 2400 leaves 344, so 2400
#   line 6 (VDD 23232), obstruction from x = 24824: 2784 leaves 200, 2400 leaves 392, so 2400
#   line 3 (VSS 14016), blockage from x = 15016 over y 30000 to 33000: 2016 overlaps, 1632 leaves 184,
#   1248 leaves 376, and no wider strap has two connections beside it, so 1248
#   line 5 (VSS 20160), dont-touch wire from x = 21752: 2784 leaves 200, 2400 leaves 392, so 2400
commands::test baseline.clear_of_wires_and_blockages {
    set export [baseline::export clear 27744 1728 {} {
        baseline::signal beside M5 {12436 2048 12532 25000}
        testexport::blockage M5 {18632 2048 19000 25000}
        testexport::obstruction ram0 M5 {24824 2048 25200 25000}
        testexport::blockage M5 {15016 30000 15400 33000}
        testexport::blockage M6 {9000 32900 11000 33400}
        testexport::signal_wire kept M5 {21752 27000 21848 36000} dont_touch
        testexport::signal_net kept 0.5 0.5 0 1
    }]
    set out [baseline::plan clear $export --pitch 1.536]

    set blockers {}
    foreach line [split [changes::file_text [file join $export shapes]] "\n"] {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            wire - obstruction {lappend blockers [lindex $fields 2] [lrange $fields 3 6]}
            blockage {lappend blockers [lindex $fields 1] [lrange $fields 2 5]}
        }
    }
    set faults {}
    foreach row [dict get [changes::parse [file join $out changes.tsv]] rows] {
        if {[lindex $row 0] ne "strap"} continue
        set layer [lindex $row 4]
        lassign [lrange $row 5 8] x1 y1 x2 y2
        foreach {blocker_layer box} $blockers {
            if {$blocker_layer ne $layer} continue
            lassign $box bx1 by1 bx2 by2
            set width [expr {max(min($x2 - $x1, $y2 - $y1), min($bx2 - $bx1, $by2 - $by1))}]
            set dx [expr {max(0, max($bx1 - $x2, $x1 - $bx2))}]
            set dy [expr {max(0, max($by1 - $y2, $y1 - $by2))}]
            set run [expr {$layer eq "M5" ? min($y2, $by2) - max($y1, $by1) : min($x2, $bx2) - max($x1, $bx1)}]
            set need [baseline::spacing $layer $width $run]
            if {hypot($dx, $dy) < $need} {
                lappend faults "$layer strap {$x1 $y1 $x2 $y2} [format %.0f [expr {hypot($dx, $dy)}]] from {$box}, needs $need"
            }
        }
    }
    commands::expect {[llength $faults] == 0} "[llength $faults] fault(s): [join [lrange $faults 0 5] {; }]"

    baseline::expect_m5 $out {
        {7872 VSS 2784 28672 34816}
        {10944 VDD 2400 4096 22528}
        {14016 VSS 1248 28672 34816}
        {17088 VDD 2400 4096 22528}
        {20160 VSS 2400 28672 34816}
        {23232 VDD 2400 4096 22528}
        {26304 VSS 2784 28672 34816}
    } {1728 VSS 4800 VDD}
}

# the baseline has no timing rule, so a clock wire 384 units from the 2784 strap of line 2 (VDD 10944) and
# a critical net's wire 384 from that of line 4 (VDD 17088) leave both straps as on the clean block. The
# critical net's setup slack of 0.06 ns is the block's WNS
commands::test baseline.no_timing_rule {
    set export [baseline::export timing 27744 1728 {} {
        testexport::signal_wire clk M5 {12720 2048 12816 25000} clock
        testexport::signal_net clk 0.5 0.5 1 0
        testexport::signal_wire slow_net M5 {18864 2048 18960 25000}
        testexport::signal_net slow_net 0.06 0.5
    }]
    set out [baseline::plan timing $export --pitch 1.536 --setup-margin 0.0134 --hold-margin 0.0061]
    baseline::expect_m5 $out {
        {7872 VSS 2784 28672 34816}
        {10944 VDD 2784 4096 22528}
        {14016 VSS 2784 28672 34816}
        {17088 VDD 2784 4096 22528}
        {20160 VSS 2784 28672 34816}
        {23232 VDD 2784 4096 22528}
        {26304 VSS 2784 28672 34816}
    } {1728 VSS 4800 VDD}
}

# a missing, zero, negative or unreadable pitch is a usage error, exit 1, and leaves the output folder empty
commands::test baseline.bad_pitch_exit_1 {
    foreach {what arguments} {
        "no --pitch" {}
        "--pitch 0" {--pitch 0}
        "--pitch -1.35" {--pitch -1.35}
        "--pitch wide" {--pitch wide}
    } {
        set out [commands::folder baseline_bad_pitch]
        set result [commands::doily plan --export [baseline::clean_export] --out $out --policy baseline {*}$arguments]
        commands::expect_exit $result 1 "doily plan --policy baseline with $what"
        set written [commands::output_files $out]
        commands::expect {[llength $written] == 0} "doily plan --policy baseline with $what wrote [join $written {, }]"
    }
}
