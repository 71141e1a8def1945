source $::env(ROUND_GRID)
read_db $::env(ROUND_DB)

set layers {}
if {[info exists ::env(ROUND_LAYERS)] && $::env(ROUND_LAYERS) ne ""} {
  set layers [list -layers [split $::env(ROUND_LAYERS) ,]]
}
doily::apply -changes $::env(ROUND_CHANGES) -output $::env(ROUND_OUTPUT) -voltage $::env(ROUND_VOLTAGE) {*}$layers

# nets within spacing of a new shape, which the reroute must take up
set marked [doily::marked_nets -changes $::env(ROUND_CHANGES)]
set channel [open $::env(ROUND_MARKED) w]
puts -nonewline $channel [join $marked \n]
close $channel
puts "marked nets: [llength $marked]"
