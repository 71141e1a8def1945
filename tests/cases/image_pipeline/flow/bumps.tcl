set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set core [$block getCoreArea]

# supply pins: small boxes at a bump array in place of the full-length stripe pins, each over a V5 via
# of its own net, so that every analysis feeds the grid at the same nodes
proc via_sites {net} {
  set sites {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [[$via getTopLayer] getName] ne "M6"} continue
      lappend sites [$sbox getViaXY]
    }
  }
  return $sites
}

proc stripe_box {net x y} {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M6"} continue
      if {[$sbox xMin] <= $x && $x <= [$sbox xMax] && [$sbox yMin] <= $y && $y <= [$sbox yMax]} {
        return [list [$sbox yMin] [$sbox yMax]]
      }
    }
  }
  error "no M6 stripe of [$net getName] at $x $y"
}

set pitch [expr {round($::env(BUMP_PITCH) * $units)}]
set columns [expr {int(([$core dx] - $pitch / 4) / $pitch) + 1}]
set rows [expr {int(([$core dy] - $pitch / 4) / $pitch) + 1}]
set first_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set first_y [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
set half_length [expr {round(0.5 * $units)}]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set sites [via_sites $net]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {($row + $column) % 2 != ($name eq "VDD" ? 0 : 1)} continue
      set bump_x [expr {$first_x + $column * $pitch}]
      set bump_y [expr {$first_y + $row * $pitch}]
      set best {}
      set best_distance inf
      foreach site $sites {
        lassign $site x y
        set distance [expr {hypot($x - $bump_x, $y - $bump_y)}]
        if {$distance < $best_distance} { set best $site; set best_distance $distance }
      }
      lassign $best x y
      lassign [stripe_box $net $x $y] y_min y_max
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m6 [expr {$x - $half_length}] $y_min [expr {$x + $half_length}] $y_max
      $bpin setPlacementStatus FIRM
      puts "bump $name [expr {double($x) / $units}] [expr {double($y) / $units}]"
    }
  }
}

# routing blockage on the top two routing layers, away from the macros and the bumps
set blockage_size [expr {round($::env(BLOCKAGE_SIZE) * $units)}]
set blockage_x [expr {[$core xMin] + round(0.35 * [$core dx]) - $blockage_size / 2}]
set blockage_y [expr {[$core yMin] + round(0.5 * [$core dy]) - $blockage_size / 2}]
foreach layer {M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $blockage_x $blockage_y \
    [expr {$blockage_x + $blockage_size}] [expr {$blockage_y + $blockage_size}]
}
puts "routing blockage M6 M7 [expr {double($blockage_x) / $units}] [expr {double($blockage_y) / $units}]\
 size [expr {double($blockage_size) / $units}]"
