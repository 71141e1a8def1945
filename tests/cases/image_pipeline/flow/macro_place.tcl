set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_width [expr {double([$core dx]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]

# two banks of line buffers along the bottom and top edges, one macro a lane; the pins are all on
# the left edge, so each macro sits at the right of its slot, a halo away from the next slot
set rams [lsort -dictionary [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]
set lanes [expr {[llength $rams] / 2}]
set pitch [expr {$core_width / $lanes}]

foreach name $rams {
  regexp {gen_bank\[(\d+)\]\.gen_lane\[(\d+)\]} [string map {\\ {}} $name] -> bank lane
  set master [[$block findInst $name] getMaster]
  set width [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  set x [expr {$core_left + ($lane + 1) * $pitch - $width - 2.0}]
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {$bank == 0 ? $core_bottom : $core_bottom + floor(($core_top - $height - $core_bottom) / 0.27) * 0.27}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}
