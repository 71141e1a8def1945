read_db $::env(ROUND_DB)
set block [ord::get_db_block]

# the first pin of the first powered net slides along its stripe until no via lies under it
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER" && [llength [$net getBTerms]]} {
    break
  }
}
set bterm [lindex [$net getBTerms] 0]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set sites {}
foreach special [$net getSWires] {
  foreach shape [$special getWires] {
    if {[$shape isVia]} {
      lappend sites [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    }
  }
}
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set step [$layer getPitch]
for {set shift $step} {$shift < 100 * $width + 100 * $height} {incr shift $step} {
  set x1 [expr {[$box xMin] + ($horizontal ? $shift : 0)}]
  set y1 [expr {[$box yMin] + ($horizontal ? 0 : $shift)}]
  set x2 [expr {$x1 + $width}]
  set y2 [expr {$y1 + $height}]
  set clear 1
  foreach site $sites {
    lassign $site x y
    if {$x >= $x1 - $step && $x <= $x2 + $step && $y >= $y1 - $step && $y <= $y2 + $step} {
      set clear 0
      break
    }
  }
  if {$clear} {
    break
  }
}
if {!$clear} {
  error "no place off a via found for the pin of [$net getName]"
}
puts "pin of [$net getName] moved from ([$box xMin], [$box yMin]) to ($x1, $y1)"
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
$pin setPlacementStatus FIRM
write_db $::env(ROUND_OUTPUT)
