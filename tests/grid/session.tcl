namespace eval gridtest {
    variable settings
    variable work
    variable failures 0
    variable files {tech grid loads shapes nets tracks}
}

proc gridtest::read_text {path} {
    set channel [open $path rb]
    set text [read $channel]
    close $channel
    return $text
}

proc gridtest::write_text {path text} {
    set channel [open $path wb]
    puts -nonewline $channel $text
    close $channel
}

proc gridtest::sha256 {text} {
    return [lindex [exec sha256sum << $text] 0]
}

proc gridtest::file_sha256 {path} {
    return [lindex [exec sha256sum $path] 0]
}

proc gridtest::setting {name} {
    variable settings
    return [dict get $settings $name]
}

# results

proc gridtest::pass {label} {
    puts "ok: $label"
}

proc gridtest::fail {label reason} {
    variable failures
    incr failures
    puts "not ok: $label: $reason"
}

proc gridtest::check {label condition {reason "check failed"}} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $label
        return 1
    }
    fail $label $reason
    return 0
}

proc gridtest::finish {} {
    variable failures
    if {$failures == 0} {
        puts "GRIDTEST PASS"
        exit 0
    }
    puts "GRIDTEST FAIL $failures"
    exit 1
}

# an error in the body counts as a failed check
proc gridtest::run {body} {
    if {[catch {uplevel 1 $body} message options]} {
        fail "test body" "stopped by an error: $message"
        puts [dict get $options -errorinfo]
    }
    finish
}

# session

proc gridtest::load_session {args} {
    set odb [setting odb]
    set libraries {}
    foreach {option value} $args {
        switch -- $option {
            -odb {set odb $value}
            -libraries {set libraries $value}
            default {error "load_session: unknown option $option"}
        }
    }
    set liberty [dict create]
    set spef [dict create]
    foreach corner {slow typical fast} {
        set paths [setting libs_$corner]
        if {[dict exists $libraries $corner]} {set paths [dict get $libraries $corner]}
        dict set liberty $corner $paths
        dict set spef $corner [setting spef_$corner]
    }

    uplevel #0 [list source [setting grid_layer]]
    doily::load_design -db $odb -sdc [setting sdc] -spef $spef -liberty $liberty \
        -rc [file join [setting flow_home] platforms asap7 setRC.tcl]
    foreach command {doily::export doily::apply doily::digest} {
        if {[info commands ::$command] eq ""} {
            error "the grid layer defines no $command"
        }
    }
}

proc gridtest::export {folder args} {
    file delete -force $folder
    file mkdir $folder
    set vcd [setting vcd]
    set scope [setting scope]
    foreach {option value} $args {
        switch -- $option {
            -scope {set scope $value}
            default {error "export: unknown option $option"}
        }
    }
    doily::export -dir $folder -vcd $vcd -scope $scope
}

proc gridtest::files_under {folder} {
    set found {}
    foreach path [glob -nocomplain -directory $folder * .*] {
        if {[file tail $path] in {. ..}} {
            continue
        }
        if {[file isdirectory $path]} {
            lappend found {*}[files_under $path]
        } else {
            lappend found $path
        }
    }
    return [lsort $found]
}

# supply wiring and pins, hashed here so that the check does not rest on the digest of the grid layer
# under test
proc gridtest::supply_text {block} {
    set lines {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        lappend lines [list swires [$net getName] [llength [$net getSWires]]]
        foreach shape [supply_shapes $net] {
            lappend lines $shape
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend lines [list pin [$net getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    lappend lines [list block_vias [llength [$block getVias]]]
    lappend lines [list nets [llength [$block getNets]] instances [llength [$block getInsts]]]
    return [join [lsort $lines] "\n"]
}

proc gridtest::supply_digest {block} {
    return [sha256 [supply_text $block]]
}

proc gridtest::supply_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend shapes [via_shape [$net getName] $box]
            } else {
                lappend shapes [list wire [$net getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
            }
        }
    }
    return $shapes
}

proc gridtest::via_shape {net box} {
    lassign [$box getViaXY] x y
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    set boxes {}
    foreach part [$via getBoxes] {
        lappend boxes [list [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
    }
    return [list via $net $x $y [lsort $boxes] [$box getWireShapeType]]
}

proc gridtest::literal {text} {
    regsub -all {[][\\^$.|?*+(){}]} $text {\\&} pattern
    return $pattern
}

proc gridtest::snapshot {} {
    variable work
    set block [ord::get_db_block]
    return [dict create \
        digest [doily::digest] \
        supply [supply_digest $block] \
        odb [file_sha256 [setting odb]] \
        files [files_under $work]]
}

proc gridtest::expect_stop {label pattern script} {
    set before [snapshot]
    set stopped [catch {uplevel 1 $script} message]
    set after [snapshot]

    if {!$stopped} {
        fail $label "did not stop"
    } elseif {![regexp -nocase -- $pattern $message]} {
        fail $label "error does not say what is wrong (expected /$pattern/): $message"
    } else {
        pass "$label stops: [lindex [split $message \n] 0]"
    }
    foreach {key what} {digest "the database's digest" supply "the supply wiring and pins"
            odb "the input .odb file"} {
        if {[dict get $before $key] ne [dict get $after $key]} {
            fail $label "$what changed"
        }
    }
    set written {}
    foreach path [dict get $after files] {
        if {$path ni [dict get $before files]} {
            lappend written $path
        }
    }
    if {[llength $written] > 0} {
        fail $label "files were written: $written"
    }
}

# export files

proc gridtest::read_export {folder} {
    variable files
    set export [dict create folder $folder]
    foreach name $files {
        set lines [split [string trimright [read_text [file join $folder $name]] "\n"] "\n"]
        dict set export first $name [split [lindex $lines 0] "\t"]
        set records {}
        foreach line [lrange $lines 1 end] {
            lappend records [split $line "\t"]
        }
        dict set export records $name $records
    }
    return $export
}

proc gridtest::records {export name {keyword ""}} {
    set found {}
    foreach record [dict get $export records $name] {
        if {$keyword eq "" || [lindex $record 0] eq $keyword} {
            lappend found $record
        }
    }
    return $found
}

proc gridtest::export_digests {folder} {
    set tech [sha256 [read_text [file join $folder tech]]]
    set start [sha256 "[read_text [file join $folder grid]][read_text [file join $folder shapes]]"]
    return [list $tech $start]
}

# doily::digest is read as the technology digest and then the start digest, or a dict with those keys
proc gridtest::digest_pair {} {
    set digests [doily::digest]
    if {[llength $digests] == 4 && [dict exists $digests tech] && [dict exists $digests start]} {
        return [list [dict get $digests tech] [dict get $digests start]]
    }
    return $digests
}

# change lists

proc gridtest::row_text {rows} {
    set text ""
    foreach row $rows {
        append text [join $row "\t"] "\n"
    }
    return $text
}

proc gridtest::list_header {export} {
    lassign [export_digests [dict get $export folder]] tech start
    set dbu [lindex [dict get $export first grid] 3]
    set block [lindex [lindex [records $export grid block] 0] 1]
    set header [list [list doily-changes 1 dbu $dbu] [list tool doily 1.0] [list block $block] \
        [list tech $tech] [list start $start]]
    foreach supply [records $export grid supply] {
        lappend header [list target [lindex $supply 1] 10]
    }
    return $header
}

# a trailer of none leaves the end line out
proc gridtest::write_list {path header rows {trailer {}}} {
    if {$trailer eq ""} {
        set trailer [list end [llength $rows] [sha256 [row_text $rows]]]
    }
    set text [row_text $header]
    append text [row_text $rows]
    if {$trailer ne "none"} {
        append text [join $trailer "\t"] "\n"
    }
    write_text $path $text
}

# test strap

# a box in the frame of a layer, across its direction first and along it second; the transpose is its
# own inverse
proc gridtest::orient {box vertical} {
    lassign $box x1 y1 x2 y2
    if {$vertical} {
        return $box
    }
    return [list $y1 $x1 $y2 $x2]
}

proc gridtest::overlaps {box other gap} {
    lassign $box x1 y1 x2 y2
    lassign $other u1 v1 u2 v2
    return [expr {$x1 - $gap < $u2 && $u1 < $x2 + $gap && $y1 - $gap < $v2 && $v1 < $y2 + $gap}]
}

proc gridtest::inside {box other} {
    lassign $box x1 y1 x2 y2
    lassign $other u1 v1 u2 v2
    return [expr {$x1 >= $u1 && $y1 >= $v1 && $x2 <= $u2 && $y2 <= $v2}]
}

proc gridtest::shift {box dx dy} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
}

proc gridtest::layer_boxes {export layer cut_layers} {
    set boxes {}
    foreach record [records $export grid] {
        switch -- [lindex $record 0] {
            wire - pin {
                if {[lindex $record 2] eq $layer} {lappend boxes [lrange $record 3 6]}
            }
            macro_pin {
                if {[lindex $record 3] eq $layer} {lappend boxes [lrange $record 4 7]}
            }
            via {
                if {![dict exists $cut_layers [lindex $record 3]]} {
                    continue
                }
                lassign [dict get $cut_layers [lindex $record 3]] below above
                if {$below eq $layer} {lappend boxes [lrange $record 12 15]}
                if {$above eq $layer} {lappend boxes [lrange $record 16 19]}
            }
        }
    }
    foreach record [records $export shapes] {
        switch -- [lindex $record 0] {
            wire - pin - obstruction {
                if {[lindex $record 2] eq $layer} {lappend boxes [lrange $record 3 6]}
            }
            blockage {
                if {[lindex $record 1] eq $layer} {lappend boxes [lrange $record 2 5]}
            }
        }
    }
    return $boxes
}

# each via copies a via that the net already has on its cut layer, so that the output can be compared
# with a shape that the database holds
proc gridtest::plan_group {export net hot_spot} {
    set routing [dict create]
    set spacing [dict create]
    set cut_layers [dict create]
    set cut_between [dict create]
    set grid 1
    foreach record [records $export tech] {
        switch -- [lindex $record 0] {
            manufacturing_grid {
                set grid [lindex $record 1]
            }
            routing {
                lassign $record - layer level direction - - - - - space
                dict set routing $layer [dict create level $level vertical [expr {$direction eq "V"}]]
                dict set spacing $layer $space
            }
            cut {
                lassign $record - cut - below above
                dict set cut_layers $cut [list $below $above]
                dict set cut_between "$below $above" $cut
                dict set cut_between "$above $below" $cut
            }
        }
    }
    foreach record [records $export tech spacing_table] {
        lassign $record - layer - - space
        if {$space > [dict get $spacing $layer]} {
            dict set spacing $layer $space
        }
    }
    set die [lrange [lindex [records $export grid die] 0] 1 4]

    set stripes [dict create]
    foreach record [records $export grid wire] {
        lassign $record - owner layer x1 y1 x2 y2 kind
        if {$owner eq $net && $kind eq "STRIPE" && [dict exists $routing $layer]} {
            dict lappend stripes $layer [list $x1 $y1 $x2 $y2]
        }
    }
    set vias [dict create]
    foreach record [records $export grid via] {
        if {[lindex $record 1] eq $net} {
            dict lappend vias [lindex $record 3] $record
        }
    }

    # upper layers first
    set layers [lsort -command [list gridtest::by_level $routing] -decreasing [dict keys $stripes]]
    foreach layer $layers {
        set vertical [dict get $routing $layer vertical]
        foreach crossing $layers {
            if {![dict exists $cut_between "$layer $crossing"]
                    || [dict get $routing $crossing vertical] == $vertical} {
                continue
            }
            set cut [dict get $cut_between "$layer $crossing"]
            if {![dict exists $vias $cut]} {
                continue
            }
            set context [dict create net $net hot_spot $hot_spot layer $layer cut $cut vertical $vertical \
                space [dict get $spacing $layer] die $die grid $grid \
                obstacles [layer_boxes $export $layer $cut_layers]]
            foreach template [templates [dict get $vias $cut]] {
                dict set context template $template
                set rows [place_group $export $context [dict get $stripes $layer] [dict get $stripes $crossing] \
                    [expr {[lindex [dict get $cut_layers $cut] 0] eq $layer}]]
                if {$rows ne ""} {
                    return [dict create rows $rows template $template]
                }
            }
        }
    }
    error "no free track for a test strap of $net between two of its stripes"
}

proc gridtest::by_level {routing a b} {
    return [expr {[dict get $routing $a level] - [dict get $routing $b level]}]
}

# one via of each geometry
proc gridtest::templates {vias} {
    set found [dict create]
    foreach via $vias {
        lassign $via - - - - x y
        set key [list {*}[lrange $via 6 11] [shift [lrange $via 12 15] [expr {-$x}] [expr {-$y}]] \
            [shift [lrange $via 16 19] [expr {-$x}] [expr {-$y}]]]
        if {![dict exists $found $key]} {
            dict set found $key $via
        }
    }
    return [dict values $found]
}

proc gridtest::place_group {export context own crossings pad_below} {
    set template [dict get $context template]
    set vertical [dict get $context vertical]
    set space [dict get $context space]
    lassign $template - - - - origin_x origin_y
    set below [shift [lrange $template 12 15] [expr {-$origin_x}] [expr {-$origin_y}]]
    set above [shift [lrange $template 16 19] [expr {-$origin_x}] [expr {-$origin_y}]]
    if {$pad_below} {
        dict set context pad $below
        dict set context landing $above
    } else {
        dict set context pad $above
        dict set context landing $below
    }
    lassign [orient [dict get $context pad] $vertical] pad_a1 - pad_a2

    set obstacles [lmap box [dict get $context obstacles] {orient $box $vertical}]
    set own [lsort -integer -index 0 [lmap box $own {orient $box $vertical}]]
    set crossings [lsort -integer -index 1 [lmap box $crossings {orient $box $vertical}]]
    set axis [expr {$vertical ? "X" : "Y"}]

    foreach track [records $export tracks track] {
        lassign $track - layer track_axis start count step
        if {$layer ne [dict get $context layer] || $track_axis ne $axis} {
            continue
        }
        foreach left [lrange $own 0 end-1] right [lrange $own 1 end] {
            set low [expr {[lindex $left 2] + $space - $pad_a1}]
            set high [expr {[lindex $right 0] - $space - $pad_a2}]
            for {set k [expr {max(0, ($low - $start + $step - 1) / $step)}]} {$k < $count} {incr k} {
                set position [expr {$start + $k * $step}]
                if {$position >= $high} {
                    break
                }
                set near {}
                foreach box $obstacles {
                    if {[lindex $box 0] < $position + $pad_a2 + $space
                            && [lindex $box 2] > $position + $pad_a1 - $space} {
                        lappend near $box
                    }
                }
                foreach lower [lrange $crossings 0 end-1] upper [lrange $crossings 1 end] {
                    set rows [try_group $context $position $lower $upper $near]
                    if {$rows ne ""} {
                        return $rows
                    }
                }
            }
        }
    }
    return ""
}

# boxes here are in the frame of the strap's layer
proc gridtest::try_group {context position lower upper near} {
    set vertical [dict get $context vertical]
    set grid [dict get $context grid]
    set ends {}
    foreach stripe [list $lower $upper] {
        lassign $stripe - l1 - l2
        set along [expr {($l1 + $l2) / 2 / $grid * $grid}]
        lassign [orient [list $position $along $position $along] $vertical] x y
        if {![inside [shift [dict get $context landing] $x $y] [orient $stripe $vertical]]} {
            return ""
        }
        lappend ends $x $y
    }
    lassign $ends x1 y1 x2 y2
    set low_pad [orient [shift [dict get $context pad] $x1 $y1] $vertical]
    set high_pad [orient [shift [dict get $context pad] $x2 $y2] $vertical]
    set strap [list {*}[lrange $low_pad 0 2] [lindex $high_pad 3]]
    foreach box $near {
        if {[overlaps $strap $box [dict get $context space]]} {
            return ""
        }
    }
    set strap [orient $strap $vertical]
    if {![inside $strap [dict get $context die]]} {
        return ""
    }

    set net [dict get $context net]
    set hot_spot [dict get $context hot_spot]
    set template [dict get $context template]
    set rows [list [list strap 1 1 $net [dict get $context layer] {*}$strap $hot_spot 0.5]]
    set id 2
    foreach {x y} $ends {
        set dx [expr {$x - [lindex $template 4]}]
        set dy [expr {$y - [lindex $template 5]}]
        lappend rows [list via $id 1 $net [dict get $context cut] $x $y {*}[lrange $template 6 11] \
            {*}[shift [lrange $template 12 15] $dx $dy] {*}[shift [lrange $template 16 19] $dx $dy] $hot_spot 0.5]
        incr id
    }
    return $rows
}

proc gridtest::hot_spot {export} {
    foreach record [records $export loads instance] {
        if {[lindex $record end] eq "cell"} {
            return [lindex $record 1]
        }
    }
    error "the loads file has no cell instance"
}

proc gridtest::good_list {export path} {
    set group [plan_group $export [supply_net $export POWER] [hot_spot $export]]
    set header [list_header $export]
    write_list $path $header [dict get $group rows]
    return [dict create header $header rows [dict get $group rows] template [dict get $group template]]
}

proc gridtest::supply_net {export kind} {
    foreach record [records $export grid supply] {
        if {[lindex $record 2] eq $kind} {
            return [lindex $record 1]
        }
    }
    error "the grid file has no $kind supply"
}

proc gridtest::start_list {} {
    variable work
    set folder [file join $work export]
    export $folder
    set export [read_export $folder]
    set path [file join $work good.tsv]
    set list [good_list $export $path]
    dict set list path $path
    dict set list export $export
    return $list
}

# the good list must still apply after the bad ones stopped, so that each stop is owed to its fault and
# not to a grid layer that refuses every list
proc gridtest::control_apply {changes output} {
    if {[catch {doily::apply -changes $changes -output $output} message]} {
        fail "control: the good list applies" $message
    } else {
        check "control: the good list applies" {[file isfile $output]} "no output database"
    }
}

proc gridtest::control_export {folder} {
    if {[catch {export $folder} message]} {
        fail "control: the export passes" $message
        return
    }
    set written [lmap path [files_under $folder] {file tail $path}]
    check "control: the export passes" {[lsort $written] eq [lsort $gridtest::files]} "wrote $written"
}

# shapes that a list adds

proc gridtest::open_database {path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    return $database
}

proc gridtest::database_shapes {path} {
    set database [open_database $path]
    set block [[$database getChip] getBlock]
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            lappend shapes {*}[supply_shapes $net]
        }
    }
    odb::dbDatabase_destroy $database
    return $shapes
}

proc gridtest::shape_difference {input output} {
    set before [database_shapes $input]
    set after [database_shapes $output]
    set count [dict create]
    foreach shape $before {
        dict incr count $shape
    }
    set added {}
    foreach shape $after {
        if {[dict exists $count $shape] && [dict get $count $shape] > 0} {
            dict incr count $shape -1
        } else {
            lappend added $shape
        }
    }
    set removed {}
    dict for {shape left} $count {
        for {set k 0} {$k < $left} {incr k} {
            lappend removed $shape
        }
    }
    return [dict create added [lsort $added] removed [lsort $removed]]
}

# shape types and via names are left out, since the interface fixes neither
proc gridtest::expected_shapes {input rows template} {
    lassign $template - net - cut template_x template_y
    set template_boxes ""
    foreach shape [database_shapes $input] {
        lassign $shape kind owner x y boxes
        if {$kind eq "via" && $owner eq $net && $x == $template_x && $y == $template_y
                && $cut in [lmap box $boxes {lindex $box 0}]} {
            set template_boxes $boxes
        }
    }
    if {$template_boxes eq ""} {
        error "the input has no via of $net at $template_x $template_y to compare with"
    }
    set expected {}
    foreach row $rows {
        if {[lindex $row 0] eq "strap"} {
            lassign $row - - - owner layer x1 y1 x2 y2
            lappend expected [list wire $owner $layer $x1 $y1 $x2 $y2]
        } else {
            lassign $row - - - owner - x y
            set boxes [lmap box $template_boxes {
                lassign $box layer x1 y1 x2 y2
                list $layer {*}[shift [list $x1 $y1 $x2 $y2] [expr {$x - $template_x}] [expr {$y - $template_y}]]
            }]
            lappend expected [list via $owner $x $y [lsort $boxes]]
        }
    }
    return [lsort $expected]
}

proc gridtest::geometry {shapes} {
    return [lsort [lmap shape $shapes {lrange $shape 0 end-1}]]
}

# settings and work folder from the runner

set gridtest::settings [gridtest::read_text $::env(GRID_TEST_SETTINGS)]
set gridtest::work $::env(GRID_TEST_WORK)
file mkdir $gridtest::work
