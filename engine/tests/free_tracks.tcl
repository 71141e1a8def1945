namespace eval free_tracks {
    variable fields {free_um near_um free_timing_um near_timing_um}
    variable kit_rules [file join [file dirname [file normalize [info script]]] .. rules asap7.tsv]
}

# a 20 um block at 4000 units a micron: on each net an M5 and an M6 stripe joined by a V5 via under a supply
# pin on M6, and a cell on both M5 stripes. the VDD pin box is x 7760 to 8240 by y 15424 to 16576 units and the
# VSS pin box x 71760 to 72240 by y 63424 to 64576. M7 carries only the marker wire in its corner, without
# which the export would hold no M7 shape
proc free_tracks::block {{die {0 0 80000 80000}} {marker 1}} {
    testexport::start free_tracks $die
    testexport::supply VDD POWER 0.7
    testexport::supply VSS GROUND 0.0
    foreach {net x y} {VDD 8000 16000 VSS 72000 64000} {
        testexport::wire $net M5 [list [expr {$x - 240}] 2000 [expr {$x + 240}] 78000]
        testexport::wire $net M6 [list 2000 [expr {$y - 576}] 78000 [expr {$y + 576}]]
        set landing [list [expr {$x - 240}] [expr {$y - 576}] [expr {$x + 240}] [expr {$y + 576}]]
        testexport::via $net stock_v5_bars V5 $x $y 1 2 240 0 96 1152 $landing $landing
        testexport::pin $net M6 $landing
    }
    testexport::instance u0 DFFHQNx1_ASAP7_75t_R {8000 39000 72000 41000} 0.001 cell \
        {{VDD M5 {7760 39900 8240 40100}} {VSS M5 {71760 39900 72240 40100}}}
    if {$marker} {
        testexport::signal_wire marker M7 {77936 2000 78064 6000}
        testexport::signal_net marker 0.5 0.5
    }
}

# the tracks of one layer replaced by the given records, none leaving the technology's pitch
proc free_tracks::set_tracks {folder layer records} {
    set path [file join $folder tracks]
    set lines [split [string trimright [changes::file_text $path] "\n"] "\n"]
    set lines [lsearch -all -inline -not -glob $lines "track\t$layer\t*"]
    foreach record $records {
        lappend lines [join [list track $layer {*}$record] "\t"]
    }
    set channel [open $path w]
    fconfigure $channel -translation lf
    puts $channel [join $lines "\n"]
    close $channel
}

# deck rules at 1000 units a micron
proc free_tracks::rules_file {name rows} {
    set path [file join $::work tracks_rules_$name.tsv]
    set channel [open $path w]
    fconfigure $channel -translation lf
    puts $channel [join {doily-rules 1 dbu 1000} "\t"]
    foreach row $rows {puts $channel [join $row "\t"]}
    close $channel
    return $path
}

# the block with the caller's additions, and by default one M7 track at 10 um
proc free_tracks::export {name script {tracks {M7 {{X 40000 1 256}}}} {die {0 0 80000 80000}} {marker 1}} {
    set path [commands::folder tracks_$name]
    block $die $marker
    uplevel 1 $script
    testexport::write $path
    foreach {layer records} $tracks {
        set_tracks $path $layer $records
    }
    return $path
}

# a 0.032 um signal wire on the line at x = 40000, 4000 units long from the given height
proc free_tracks::signal_on_track {bottom} {
    testexport::signal_wire sig M7 [list 39936 $bottom 40064 [expr {$bottom + 4000}]]
    testexport::signal_net sig 0.5 0.5
}

# runs the command, which must succeed, and returns the report
proc free_tracks::measure {export layers args} {
    set out [commands::folder [file tail $export]_out]
    file mkdir $out
    set report [file join $out free_tracks.tsv]
    set result [commands::doily tracks --export $export --out $report --layers [join $layers ,] {*}$args]
    commands::expect_exit $result 0 "doily tracks on [file tail $export]"
    return [parse $report $layers]
}

proc free_tracks::length {value what} {
    if {![regexp {^[0-9]+\.[0-9]{3}$} $value]} {error "$what is '$value', not a length in um with three decimals"}
    return $value
}

# the report's records in the order of the layers and of the grid's nets, checked against each other
proc free_tracks::parse {path layers {nets {VDD VSS}}} {
    set first [split [lindex [split [changes::file_text $path] "\n"] 0] "\t"]
    if {$first ne [list doily-free-tracks 1 dbu 4000]} {error "the report starts with '[join $first { }]'"}
    set records [commands::records $path free-tracks]

    set expected [list near]
    foreach layer $layers {
        lappend expected "layer $layer"
        foreach net $nets {lappend expected "free $layer $net"}
        lappend expected "union $layer"
    }
    set order [lmap record $records {
        switch -- [lindex $record 0] {
            near {list near}
            layer - union {lrange $record 0 1}
            default {lrange $record 0 2}
        }
    }]
    set order [lmap key $order {join $key " "}]
    if {$order ne $expected} {error "report records are '[join $order {, }]', expected '[join $expected {, }]'"}

    set report [dict create]
    foreach record $records key $order {
        switch -- [lindex $record 0] {
            near {
                if {[llength $record] != 2} {error "near record '[join $record { }]'"}
                dict set report near [commands::number [lindex $record 1] "the near distance"]
            }
            layer {
                lassign $record - layer direction tracks width track_length
                if {[llength $record] != 6 || $direction ni {H V} || ![string is integer -strict $tracks]} {
                    error "layer record '[join $record { }]'"
                }
                dict set report $key [list $direction $tracks [length $width "$layer width"] [length $track_length "$layer track length"]]
            }
            default {
                set values [lrange $record end-3 end]
                if {[llength $record] != [expr {[lindex $record 0] eq "free" ? 7 : 6}]} {error "record '[join $record { }]'"}
                foreach value $values {length $value $key}
                dict set report $key $values
            }
        }
    }

    # every net and the union have the same free lengths, and no part exceeds its whole
    foreach layer $layers {
        set union [dict get $report "union $layer"]
        foreach key [concat [lmap net $nets {list free $layer $net}] [list [list union $layer]]] {
            lassign [dict get $report [join $key " "]] free near free_timing near_timing
            if {$free ne [lindex $union 0] || $free_timing ne [lindex $union 2]} {
                error "[join $key { }] free lengths $free and $free_timing differ from the union's [lindex $union 0] and [lindex $union 2]"
            }
            if {$near > $free || $free_timing > $free || $near_timing > $free_timing || $near_timing > $near} {
                error "[join $key { }] lengths $free $near $free_timing $near_timing are out of order"
            }
        }
    }
    return $report
}

# each expected line as written, a dash for a field left unchecked
proc free_tracks::expect_lines {report expected} {
    variable fields
    set faults {}
    foreach {key values} $expected {
        if {![dict exists $report $key]} {
            lappend faults "no '$key' line"
            continue
        }
        set actual [dict get $report $key]
        set names [expr {[string match layer* $key] ? {direction tracks width_um track_um} : $fields}]
        foreach name $names want $values got $actual {
            if {$want ne "-" && $want ne $got} {lappend faults "$key $name $got, expected $want"}
        }
    }
    if {[llength $faults]} {error [join $faults "; "]}
}

# the command must stop with the code and write nothing
proc free_tracks::expect_refused {what code export args} {
    set out [commands::folder tracks_refused]
    file mkdir $out
    set result [commands::doily tracks --export $export --out [file join $out free_tracks.tsv] {*}$args]
    commands::expect_exit $result $code "doily tracks with $what"
    set written [commands::output_files $out]
    commands::expect {[llength $written] == 0} "doily tracks with $what wrote [join $written {, }]"
}

# one track and nothing near it

# the M7 line at x = 40000 spans the die, 80000 units. near VDD is y 0 to 16576 + 40000 = 56576, near VSS is
# 63424 - 40000 = 23424 to the die top at 80000, and the union is the whole line
commands::test tracks.single_track_whole_length {
    set report [free_tracks::measure [free_tracks::export single {}] {M7}]
    commands::expect {abs([dict get $report near] - 10) < 1e-9} "near distance [dict get $report near], expected 10 um"
    free_tracks::expect_lines $report {
        "layer M7" {V 1 0.032 20.000}
        "free M7 VDD" {20.000 14.144 20.000 14.144}
        "free M7 VSS" {20.000 14.144 20.000 14.144}
        "union M7" {20.000 20.000 20.000 20.000}
    }
}

# the M6 line at y = 40000 is near VDD for x up to 8240 + 40000 and near VSS from 71760 - 40000, 48240 each
commands::test tracks.layers_in_given_order {
    set export [free_tracks::export order {} {M7 {{X 40000 1 256}} M6 {{Y 40000 1 256}}}]
    set report [free_tracks::measure $export {M7 M6}]
    free_tracks::expect_lines $report {
        "layer M6" {H 1 0.032 20.000}
        "free M6 VDD" {20.000 12.060 20.000 12.060}
        "free M6 VSS" {20.000 12.060 20.000 12.060}
        "union M6" {20.000 20.000 20.000 20.000}
    }

    # without --layers the report holds M5, M6 and M7
    set out [commands::folder tracks_default_layers]
    file mkdir $out
    set result [commands::doily tracks --export $export --out [file join $out free_tracks.tsv]]
    commands::expect_exit $result 0 "doily tracks without --layers"
    free_tracks::parse [file join $out free_tracks.tsv] {M5 M6 M7}

    # with VSS first in the grid file its line comes first
    set path [file join $export grid]
    set lines [split [string trimright [changes::file_text $path] "\n"] "\n"]
    set supplies [lsearch -all -regexp $lines {^supply\t}]
    commands::expect {[llength $supplies] == 2} "the grid file has [llength $supplies] supply lines"
    lassign $supplies first second
    set lines [lreplace $lines $first $first [lindex $lines $second]]
    set lines [lreplace $lines $second $second "supply\tVDD\tPOWER\t0.7"]
    set channel [open $path w]
    fconfigure $channel -translation lf
    puts $channel [join $lines "\n"]
    close $channel
    set result [commands::doily tracks --export $export --out [file join $out swapped.tsv] --layers M7]
    commands::expect_exit $result 0 "doily tracks with VSS first"
    free_tracks::parse [file join $out swapped.tsv] {M7} {VSS VDD}
}

# the report does not depend on the thread count
commands::test tracks.threads_same_report {
    set export [free_tracks::export threads {} {M7 {}}]
    set out [commands::folder tracks_threads_out]
    file mkdir $out
    set texts {}
    foreach threads {1 4} {
        set report [file join $out threads_$threads.tsv]
        set result [commands::doily tracks --export $export --out $report --layers M7 --threads $threads]
        commands::expect_exit $result 0 "doily tracks --threads $threads"
        free_tracks::parse $report {M7}
        lappend texts [changes::file_text $report]
    }
    commands::expect {[lindex $texts 0] eq [lindex $texts 1]} "the reports with 1 and 4 threads differ"
}

# lines at x = 0, 10 and 20 um, of which only the middle one lies strictly inside the die
commands::test tracks.lines_on_die_edge_not_counted {
    set report [free_tracks::measure [free_tracks::export die_edge {} {M7 {{X 0 3 40000}}}] {M7}]
    free_tracks::expect_lines $report {
        "layer M7" {V 1 0.032 20.000}
        "union M7" {20.000 20.000 20.000 20.000}
    }
}

# no M7 record: lines every 256 units from 0, strictly inside 0 to 80000 for k = 1 to 312, 312 x 20 um
commands::test tracks.technology_pitch_without_record {
    set report [free_tracks::measure [free_tracks::export pitch {} {M7 {}}] {M7}]
    free_tracks::expect_lines $report {"layer M7" {V 312 0.032 6240.000}}
}

# die tops of 80001, 80002 and 80006 units: the track lengths 20.00025, 20.0005 and 20.0015 um round to
# 20.000, 20.001 and 20.002. the free piece ends on the grid at 80000, 80000 and 80004, and near VSS runs
# from 23424 to that end
commands::test tracks.die_edge_off_grid {
    foreach {top track_length free near} {
        80001 20.000 20.000 14.144
        80002 20.001 20.000 14.144
        80006 20.002 20.001 14.145
    } {
        set export [free_tracks::export die_$top {} {M7 {{X 40000 1 256}}} [list 0 0 80000 $top]]
        set report [free_tracks::measure $export {M7}]
        if {[catch {
            free_tracks::expect_lines $report [list "layer M7" [list V 1 0.032 $track_length] \
                "free M7 VDD" [list $free 14.144 $free 14.144] "free M7 VSS" [list $free $near $free $near] \
                "union M7" [list $free $free $free $free]]
        } message]} {error "die top at $top units: $message"}
    }
}

# shapes on the line

# a 0.032 um wire on the track, y 40000 to 44000: spacing 128 units at that width, end-of-line 200 for strap
# and wire, so 40000 - 200 to 44000 + 200 is blocked, 4400 units, free 80000 - 4400 = 75600
commands::test tracks.wire_on_track {
    set export [free_tracks::export on_track {free_tracks::signal_on_track 40000}]
    free_tracks::expect_lines [free_tracks::measure $export {M7}] {
        "free M7 VDD" {18.900 13.044 18.900 13.044}
        "free M7 VSS" {18.900 13.044 18.900 13.044}
        "union M7" {18.900 18.900 18.900 18.900}
    }
}

# a 0.16 um wire, a blockage, an obstruction and an unconnected pin on the track: spacing 288 units for a
# short side above 132, above the end-of-line 200, so 4000 + 2 x 288 = 4576 blocked, free 75424
commands::test tracks.wide_shapes_on_track {
    foreach {name script} {
        wide_wire {testexport::signal_wire sig M7 {39680 40000 40320 44000}; testexport::signal_net sig 0.5 0.5}
        blockage {testexport::blockage M7 {39000 40000 41000 44000}}
        obstruction {testexport::obstruction u0 M7 {39000 40000 41000 44000}}
        pin {testexport::add shapes pin - M7 39000 40000 41000 44000 -}
    } {
        set report [free_tracks::measure [free_tracks::export $name $script] {M7}]
        if {[catch {
            free_tracks::expect_lines $report {
                "free M7 VDD" {18.856 13.000 18.856 13.000}
                "union M7" {18.856 18.856 18.856 18.856}
            }
        } message]} {error "$name: $message"}
    }
}

# a 0.032 um wire 64 units beside the strap's edge: g 64 < 128, c 128, ceil(sqrt(128^2 - 64^2)) = 111 units,
# and the free ends move onto the grid at 39888 and 44112, 4224 blocked, free 75776
commands::test tracks.wire_beside_within_spacing {
    set export [free_tracks::export beside {
        testexport::signal_wire sig M7 {40128 40000 40256 44000}
        testexport::signal_net sig 0.5 0.5
    }]
    free_tracks::expect_lines [free_tracks::measure $export {M7}] {
        "free M7 VDD" {18.944 13.088 18.944 13.088}
        "union M7" {18.944 18.944 18.944 18.944}
    }
}

# the same wire 128 units beside: g is not below the technology's spacing of 128, nothing is blocked
commands::test tracks.wire_beside_at_spacing {
    set export [free_tracks::export at_spacing {
        testexport::signal_wire sig M7 {40192 40000 40320 44000}
        testexport::signal_net sig 0.5 0.5
    }]
    free_tracks::expect_lines [free_tracks::measure $export {M7}] {
        "free M7 VDD" {20.000 14.144 20.000 14.144}
        "union M7" {20.000 20.000 20.000 20.000}
    }
}

# a 0.16 um wire 200 units beside: spacing 288, ceil(sqrt(288^2 - 200^2)) = 208, 4416 blocked, free 75584
commands::test tracks.wide_wire_beside {
    set export [free_tracks::export wide_beside {
        testexport::signal_wire sig M7 {40264 40000 40904 44000}
        testexport::signal_net sig 0.5 0.5
    }]
    free_tracks::expect_lines [free_tracks::measure $export {M7}] {
        "free M7 VDD" {18.896 13.040 18.896 13.040}
        "union M7" {18.896 18.896 18.896 18.896}
    }
}

# a deck corner spacing of 160 units with the wire 64 beside: c 160, ceil(sqrt(160^2 - 64^2)) = 147, on the
# grid 148, 4296 blocked, free 75704
commands::test tracks.deck_corner_spacing {
    set export [free_tracks::export corner {
        testexport::signal_wire sig M7 {40128 40000 40256 44000}
        testexport::signal_net sig 0.5 0.5
    }]
    set rules [free_tracks::rules_file corner {{corner_space M7 40 TEST.M7.CS}}]
    free_tracks::expect_lines [free_tracks::measure $export {M7} --rules $rules] {
        "free M7 VDD" {18.926 13.070 18.926 13.070}
        "union M7" {18.926 18.926 18.926 18.926}
    }
}

# a deck side spacing of 160 units with the wire 140 beside: g is below 160 but not below c = 128, so one
# unit each way, on the grid 4, 4008 blocked, free 75992
commands::test tracks.deck_side_spacing_one_unit {
    set export [free_tracks::export side {
        testexport::signal_wire sig M7 {40204 40000 40332 44000}
        testexport::signal_net sig 0.5 0.5
    }]
    set rules [free_tracks::rules_file side {{space M7 side 40 0 0 TEST.M7.SS}}]
    free_tracks::expect_lines [free_tracks::measure $export {M7} --rules $rules] {
        "free M7 VDD" {18.998 13.142 18.998 13.142}
        "union M7" {18.998 18.998 18.998 18.998}
    }
}

# a deck end spacing of 0.06 um, 240 units, above the end-of-line 200: 4000 + 2 x 240 = 4480 blocked,
# free 75520
commands::test tracks.deck_end_spacing {
    set export [free_tracks::export end_space {free_tracks::signal_on_track 40000}]
    set rules [free_tracks::rules_file end {{space M7 end 60 0 0 TEST.M7.ES}}]
    free_tracks::expect_lines [free_tracks::measure $export {M7} --rules $rules] {
        "free M7 VDD" {18.880 13.024 18.880 13.024}
        "union M7" {18.880 18.880 18.880 18.880}
    }
}

# an M5 wire 0.12 um wide and 0.2 um long, 200 units beside the 0.024 um strap: the spacing at unlimited
# parallel run for a width above 100 is 288, although the run is short. ceil(sqrt(288^2 - 200^2)) = 208,
# 800 + 416 = 1216 blocked, free 78784
commands::test tracks.m5_spacing_at_unlimited_run {
    set export [free_tracks::export m5_run {
        testexport::signal_wire sig M5 {40248 40000 40728 40800}
        testexport::signal_net sig 0.5 0.5
    } {M5 {{X 40000 1 192}}}]
    free_tracks::expect_lines [free_tracks::measure $export {M5}] {
        "layer M5" {V 1 0.024 20.000}
        "free M5 VDD" {19.696 13.840 19.696 13.840}
        "free M5 VSS" {19.696 13.840 19.696 13.840}
        "union M5" {19.696 19.696 19.696 19.696}
    }
}

# with the kit's deck rules a wire on the neighbouring track ends at y 39800, where the wire on the track
# leaves a free piece ending 200 below it. the tip spacing is not applied and the deck's end spacing of 160
# stays below the end-of-line 200, so 4400 is blocked as without the deck, free 75600
commands::test tracks.kit_rules_no_tip_spacing {
    set export [free_tracks::export tip {
        free_tracks::signal_on_track 40000
        testexport::signal_wire tip M7 {40192 36000 40320 39800}
        testexport::signal_net tip 0.5 0.5
    }]
    free_tracks::expect_lines [free_tracks::measure $export {M7} --rules $free_tracks::kit_rules] {
        "free M7 VDD" {18.900 13.044 18.900 13.044}
        "union M7" {18.900 18.900 18.900 18.900}
    }
}

# the VDD stripe blocks the M6 line at y = 16800 for both nets. gap 160 to the 0.288 um stripe, spacing 288,
# ceil(sqrt(288^2 - 160^2)) = 240 beyond x 2000 to 78000 leaves 1760 at each end, 0.880 um, of which the
# left piece lies within 10 um of the VDD pin and none near VSS
commands::test tracks.own_supply_stripe_blocks_both_nets {
    set report [free_tracks::measure [free_tracks::export stripe {} {M6 {{Y 16800 1 256}}}] {M6}]
    free_tracks::expect_lines $report {
        "layer M6" {H 1 0.032 20.000}
        "free M6 VDD" {0.880 0.440 0.880 0.440}
        "free M6 VSS" {0.880 0.000 0.880 0.000}
        "union M6" {0.880 0.440 0.880 0.440}
    }
}

# shortest strap

# deck length 0.044 um, 176 units. the wire on the track from 372 leaves 0 to 172 below it, not counted, and
# 4572 to 80000 above, 75428. from 376 the piece 0 to 176 counts, 176 + 75424 = 75600
commands::test tracks.shortest_strap_by_length {
    set rules [free_tracks::rules_file length {{min_length M7 44 M7.W.5}}]
    foreach {bottom free near} {372 18.857 13.001 376 18.900 13.044} {
        set export [free_tracks::export length_$bottom [list free_tracks::signal_on_track $bottom]]
        set report [free_tracks::measure $export {M7} --rules $rules]
        free_tracks::expect_lines $report [list "free M7 VDD" [list $free $near $free $near] \
            "free M7 VSS" [list $free 14.144 $free 14.144] "union M7" [list $free $free $free $free]]
    }

    # without deck rules there is no shortest strap, and the piece of 172 counts
    set export [free_tracks::export length_open {free_tracks::signal_on_track 372}]
    free_tracks::expect_lines [free_tracks::measure $export {M7}] {"union M7" {18.900 18.900 18.900 18.900}}
}

# deck area 0.0081 um2 over 0.032 um is 1012.5 units, rounded up 1013, longer than 176. a piece of 1012 is not
# counted (wire from 1212, free 80000 - 5412 = 74588) and one of 1016 is (from 1216, 1016 + 80000 - 5416 =
# 75600)
commands::test tracks.shortest_strap_by_area {
    set rules [free_tracks::rules_file area {{min_length M7 44 M7.W.5} {min_area M7 8100 TEST.M7.A}}]
    foreach {bottom free} {1212 18.647 1216 18.900} {
        set export [free_tracks::export area_$bottom [list free_tracks::signal_on_track $bottom]]
        set report [free_tracks::measure $export {M7} --rules $rules]
        free_tracks::expect_lines $report [list "union M7" [list $free $free $free $free]]
    }
}

# critical nets

# a wire 160 units beside the strap, clear of the layout rules (g not below 128) but nearer than the pitch of
# 256: with the net critical the keep-out takes 40000 - 128 to 44000 + 128, 4256, and free_timing_um is
# 80000 - 4256 = 75744
proc free_tracks::critical_case {name net_line flags args} {
    set export [free_tracks::export critical_$name [list apply {{net_line flags} {
        testexport::signal_wire crit M7 {40224 40000 40352 44000} $flags
        testexport::add nets {*}$net_line
    }} $net_line $flags]]
    return [measure $export {M7} {*}$args]
}

commands::test tracks.critical_wire_beside {
    set critical {
        "free M7 VDD" {20.000 14.144 18.936 13.080}
        "free M7 VSS" {20.000 14.144 18.936 13.080}
        "union M7" {20.000 20.000 18.936 18.936}
    }
    set clear {
        "free M7 VDD" {20.000 14.144 20.000 14.144}
        "union M7" {20.000 20.000 20.000 20.000}
    }

    # setup slack 0.065 ns against WNS 0.06, hold slack 0.025 against 0.02
    foreach {name net_line flags options expected} [list \
        setup_margin {net crit 0.065 0.5 0 0} - {--setup-margin 0.01} $critical \
        no_margin {net crit 0.065 0.5 0 0} - {} $clear \
        hold_margin {net crit 0.5 0.025 0 0} - {--hold-margin 0.01} $critical \
        slack_clear {net crit 0.5 0.5 0 0} - {--setup-margin 0.01 --hold-margin 0.01} $clear \
        clock_net {net crit inf inf 1 0} - {} $critical \
        clock_flag {net crit inf inf 0 0} clock {} $critical \
    ] {
        set report [free_tracks::critical_case $name $net_line $flags {*}$options]
        if {[catch {free_tracks::expect_lines $report $expected} message]} {error "$name: $message"}
    }
}

# a clock wire with a gap of exactly the pitch, 256 units, is not nearer than the pitch
commands::test tracks.critical_wire_at_pitch {
    set export [free_tracks::export critical_pitch {
        testexport::signal_wire crit M7 {40320 40000 40448 44000} clock
        testexport::signal_net crit inf inf 1 0
    }]
    free_tracks::expect_lines [free_tracks::measure $export {M7}] {"union M7" {20.000 20.000 20.000 20.000}}
}

# supply pins

# the VDD pin box grown by 1 um is x 3760 to 12240 by y 11424 to 20576. the line at x = 8000 crosses it and
# loses 9152 units, free 70848. near VDD is 0 to 56576 less the keep-out, 47424
commands::test tracks.supply_pin_keep_out {
    set report [free_tracks::measure [free_tracks::export keep_out {} {M7 {{X 8000 1 256}}}] {M7}]
    free_tracks::expect_lines $report {
        "free M7 VDD" {17.712 11.856 17.712 11.856}
        "free M7 VSS" {17.712 0.000 17.712 0.000}
        "union M7" {17.712 11.856 17.712 11.856}
    }

    # a strap at x = 12300 overlaps the grown box by 4 units, one at 12304 only touches it
    foreach {x free} {12300 17.712 12304 20.000} {
        set report [free_tracks::measure [free_tracks::export keep_out_$x {} [list M7 [list [list X $x 1 256]]]] {M7}]
        if {[catch {free_tracks::expect_lines $report [list "union M7" [list $free - $free -]]} message]} {
            error "line at x = $x units: $message"
        }
    }
}

# near length

# near 2 um, 8000 units: the VDD box grown to x -240 to 16240 takes in the line at x = 16240 on its edge,
# along y 7424 to 24576, 17152 units. the line at 16244 is one grid step beyond
commands::test tracks.near_edge_included {
    foreach {x near} {16240 4.288 16244 0.000} {
        set report [free_tracks::measure [free_tracks::export near_edge_$x {} [list M7 [list [list X $x 1 256]]]] {M7} --near 2]
        if {[catch {
            free_tracks::expect_lines $report [list \
                "free M7 VDD" [list 20.000 $near 20.000 $near] \
                "free M7 VSS" {20.000 0.000 20.000 0.000} \
                "union M7" [list 20.000 $near 20.000 $near]]
        } message]} {error "line at x = $x units: $message"}
    }
}

# a second VDD stripe and pin at y = 20000: the grown boxes reach y 56576 and 60576, together 0 to 60576,
# not 56576 + 60576
commands::test tracks.near_pins_overlap_once {
    set export [free_tracks::export two_pins {
        set landing {7760 19424 8240 20576}
        testexport::wire VDD M6 {2000 19424 78000 20576}
        testexport::via VDD stock_v5_bars V5 8000 20000 1 2 240 0 96 1152 $landing $landing
        testexport::pin VDD M6 $landing
    }]
    free_tracks::expect_lines [free_tracks::measure $export {M7}] {
        "free M7 VDD" {20.000 15.144 20.000 15.144}
        "free M7 VSS" {20.000 14.144 20.000 14.144}
        "union M7" {20.000 20.000 20.000 20.000}
    }
}

# at near 0 only the pin box itself counts, and all of it lies in the keep-out
commands::test tracks.near_zero {
    foreach x {8000 40000} {
        set report [free_tracks::measure [free_tracks::export near_zero_$x {} [list M7 [list [list X $x 1 256]]]] {M7} --near 0]
        set free [dict get {8000 17.712 40000 20.000} $x]
        if {[catch {
            free_tracks::expect_lines $report [list \
                "free M7 VDD" [list $free 0.000 $free 0.000] \
                "free M7 VSS" [list $free 0.000 $free 0.000] \
                "union M7" [list $free 0.000 $free 0.000]]
        } message]} {error "line at x = $x units: $message"}
    }
}

# at the largest near distance every free point is near both nets, the keep-out still excluded
commands::test tracks.near_largest {
    set report [free_tracks::measure [free_tracks::export near_large {} {M7 {{X 8000 1 256}}}] {M7} --near 1000000]
    free_tracks::expect_lines $report {
        "free M7 VDD" {17.712 17.712 17.712 17.712}
        "free M7 VSS" {17.712 17.712 17.712 17.712}
        "union M7" {17.712 17.712 17.712 17.712}
    }
}

# the line at x = 8000 with near n units: pieces 15424 - n to 11424 and 20576 to 16576 + n, 2 (n - 4000).
# 2.0001 um is 8000.4 units, rounded 8000, near 8000 units; 2.0002 um rounds to 8001 and 2.00025 um is 8001,
# near 8002 units, 2.0005 um, written 2.001 with the half rounded upwards
commands::test tracks.near_rounding {
    foreach {distance near} {2.0001 2.000 2.0002 2.001 2.00025 2.001} {
        set report [free_tracks::measure [free_tracks::export near_round {} {M7 {{X 8000 1 256}}}] {M7} --near $distance]
        if {[catch {
            free_tracks::expect_lines $report [list \
                "free M7 VDD" [list 17.712 $near 17.712 $near] \
                "union M7" [list 17.712 $near 17.712 $near]]
        } message]} {error "--near $distance: $message"}
    }
}

# bad input and usage

commands::test tracks.unknown_layer_exit_2 {
    set export [free_tracks::export unknown_layer {}]
    free_tracks::expect_refused "an unknown layer MX" 2 $export --layers M7,MX
    free_tracks::expect_refused "the cut layer V6" 2 $export --layers V6
}

# no shape on M4, and an export without the M7 marker wire has none on M7
commands::test tracks.layer_missing_from_export_exit_2 {
    free_tracks::expect_refused "no shape on M4" 2 [free_tracks::export no_m4 {}] --layers M4
    set export [free_tracks::export no_m7 {} {M7 {{X 40000 1 256}}} {0 0 80000 80000} 0]
    free_tracks::expect_refused "no shape on M7" 2 $export --layers M7
    free_tracks::expect_refused "no shape on M7 among the default layers" 2 $export
}

commands::test tracks.missing_export_exit_2 {
    set export [commands::folder tracks_no_export]
    free_tracks::expect_refused "a missing export folder" 2 $export --layers M7
}

commands::test tracks.no_track_inside_die_exit_2 {
    set export [free_tracks::export no_track {} {M7 {{X 0 1 256}}}]
    free_tracks::expect_refused "only an M7 line on the die edge" 2 $export --layers M7
}

# a deck minimum width of 0.6 um passes none of the M7 table's widths, the widest being 0.544 um
commands::test tracks.no_allowed_width_exit_2 {
    set rules [free_tracks::rules_file wide {{min_width M7 600 TEST.M7.W}}]
    free_tracks::expect_refused "no allowed M7 width" 2 [free_tracks::export no_width {}] --layers M7 --rules $rules
}

commands::test tracks.near_out_of_range_exit_1 {
    set export [free_tracks::export near_range {}]
    free_tracks::expect_refused "--near -1" 1 $export --layers M7 --near -1
    free_tracks::expect_refused "--near 1000001" 1 $export --layers M7 --near 1000001
}

# the command solves nothing, so a grid part without a supply pin is never exit 3. where it measures, the
# VDD wire on the track blocks like the signal wire of the same size
commands::test tracks.floating_part_no_solve_exit {
    set export [free_tracks::export floating {testexport::wire VDD M7 {39936 40000 40064 44000}}]
    set out [commands::folder tracks_floating_out]
    file mkdir $out
    set report [file join $out free_tracks.tsv]
    set result [commands::doily tracks --export $export --out $report --layers M7]
    commands::expect {[dict get $result code] in {0 2}} "doily tracks with a floating VDD wire gave [commands::brief $result]"
    if {[dict get $result code] == 0} {
        free_tracks::expect_lines [free_tracks::parse $report {M7}] {"union M7" {18.900 18.900 18.900 18.900}}
    } else {
        commands::expect {[llength [commands::output_files $out]] == 0} "doily tracks stopped with exit 2 and wrote a report"
    }
}
