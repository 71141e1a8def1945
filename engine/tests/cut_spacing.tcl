namespace eval cut_spacing {}

# VDD wires on M4 at 10 um and a gap above it, an M5 stripe that feeds them from a pin, and a load on each.
# The M4 track pitch is 0.048 um, so a gap of 0.024 um puts the second wire on the next track
proc cut_spacing::export {name gap} {
    testexport::start cut_spacing {0 0 80000 80000}
    testexport::supply VDD POWER 0.7
    testexport::supply VSS GROUND 0.0
    set low 39952
    set high [expr {$low + 96 + $gap}]
    testexport::wire VDD M5 {19952 20000 20048 60000}
    testexport::pin VDD M5 {19952 58000 20048 60000}
    testexport::wire VSS M5 {59952 20000 60048 60000}
    testexport::pin VSS M5 {59952 58000 60048 60000}
    foreach y [list $low $high] {
        set centre [expr {$y + 48}]
        testexport::wire VDD M4 [list 19900 $y 50000 [expr {$y + 96}]]
        testexport::via VDD stock_v4 V4 20000 $centre 1 1 0 0 96 96 \
            [list 19912 $y 20088 [expr {$y + 96}]] [list 19952 [expr {$centre - 88}] 20048 [expr {$centre + 88}]]
    }
    testexport::wire VSS M4 {50400 30000 60100 30096}
    testexport::via VSS stock_v4 V4 60000 30048 1 1 0 0 96 96 {59912 30000 60088 30096} {59952 29960 60048 30136}
    testexport::instance u0 DECAPx10_ASAP7_75t_R {44000 39000 48000 41000} 0.001 cell \
        [list [list VDD M4 [list 45000 $low 45200 [expr {$low + 96}]]] {VSS M4 {55000 30000 55200 30096}}]
    set folder [file join $::work cut_spacing_$name]
    testexport::write $folder
    return $folder
}

# an M5 strap at 40 um across both wires, with a V4 onto each
proc cut_spacing::group {gap} {
    set low 39952
    set high [expr {$low + 96 + $gap}]
    set rows [list [changes::strap 1 1 VDD M5 [list 39952 [expr {$low - 200}] 40048 [expr {$high + 296}]]]]
    set id 2
    foreach y [list $low $high] {
        set centre [expr {$y + 48}]
        lappend rows [changes::via $id 1 VDD V4 40000 $centre 1 1 0 0 96 96 \
            [list 39912 $y 40088 [expr {$y + 96}]] [list 39952 [expr {$centre - 88}] 40048 [expr {$centre + 88}]]]
        incr id
    }
    return $rows
}

# the deck's V4 spacing at 4000 units a micron, 0.033 um, under the test technology's own 0.034 um
proc cut_spacing::rules_file {} {
    set path [file join $::work cut_spacing_rules.tsv]
    set channel [open $path w]
    fconfigure $channel -translation lf
    puts $channel [join {doily-rules 1 dbu 4000} "\t"]
    puts $channel [join {cut_space V4 any 132 V4.S.1-2-3} "\t"]
    close $channel
    return $path
}

proc cut_spacing::verify {name gap} {
    set export [export $name $gap]
    set list [file join $export changes.tsv]
    changes::write $list [changes::header_for $export] [group $gap]
    return [commands::doily verify --export $export --changes $list --rules [rules_file]]
}

# cuts on neighbouring tracks 0.024 um apart, and at 0.033 um, fail; at 0.034 um and two tracks apart they pass
commands::test verify.rules_cut_spacing {
    foreach {gap code} {96 2 132 2 136 0 288 0} {
        set result [cut_spacing::verify gap$gap $gap]
        commands::expect_exit $result $code "doily verify --rules of V4 cuts $gap units apart"
        if {$code == 2} {
            commands::expect {[string match "*group 1 *V4*" [dict get $result stdout]]} \
                "the failing group is not named: [commands::brief $result]"
        }
    }
}

commands::test verify.rules_clean_list_passes {
    set result [commands::doily verify --export [commands::mesh_export] --changes [commands::base_list] \
        --rules [cut_spacing::rules_file]]
    commands::expect_exit $result 0 "doily verify --rules of the plan's own list"
}
