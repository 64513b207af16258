read_db $::env(PIN_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]

# OUTLINE SIDES
# Each side of the die polygon as {orientation position low high}, in database units.
set sides {}
set points [[$block getDieAreaPolygon] getPoints]
set count [$points size]
for {set index 0} {$index < $count} {incr index} {
  set from [$points get $index]
  set to [$points get [expr {($index + 1) % $count}]]
  if {[$from x] == [$to x] && [$from y] != [$to y]} {
    lappend sides [list vertical [$from x] {*}[lsort -integer [list [$from y] [$to y]]]]
  } elseif {[$from y] == [$to y] && [$from x] != [$to x]} {
    lappend sides [list horizontal [$from y] {*}[lsort -integer [list [$from x] [$to x]]]]
  }
}

# A side inside the bounding box is an edge of the notch and is named as the notch sees it, so
# the notch's west edge has the tile to its west.
proc edge_of {box} {
  global die sides
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach side $sides {
    lassign $side orientation position low high
    if {$orientation eq "vertical"} {
      if {[$box xMin] != $position && [$box xMax] != $position} continue
      if {[$box yMin] < $low || [$box yMax] > $high} continue
      if {$position == [$die xMin]} { return west }
      if {$position == [$die xMax]} { return east }
      return [expr {$center_x < $position ? "notch_west" : "notch_east"}]
    }
    if {[$box yMin] != $position && [$box yMax] != $position} continue
    if {[$box xMin] < $low || [$box xMax] > $high} continue
    if {$position == [$die yMin]} { return south }
    if {$position == [$die yMax]} { return north }
    return [expr {$center_y < $position ? "notch_south" : "notch_north"}]
  }
  return ""
}

# PINS
# Supply pins are straps across the tile rather than edge pins, and stay in the LEF abstract.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    utl::error FLW 80 "pin $name has no shape"
  }
  foreach box $boxes {
    set edge [edge_of $box]
    if {$edge eq ""} {
      utl::error FLW 81 "pin $name at [$box xMin] [$box yMin] [$box xMax] [$box yMax] lies on no edge of the die"
    }
    if {$edge in {west east notch_west notch_east}} {
      set width [expr {[$box yMax] - [$box yMin]}]
      set along [expr {[$box yMin] + [$box yMax]}]
    } else {
      set width [expr {[$box xMax] - [$box xMin]}]
      set along [expr {[$box xMin] + [$box xMax]}]
    }
    lappend rows [list $edge $along $name [string tolower [$bterm getIoType]] \
      [[$box getTechLayer] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}] \
      [expr {double($width) / $microns}]]
  }
}

# TABLE
# Rows run by edge, and along each edge from its south or west end.
set sink [open $::env(PIN_FILE) w]
puts $sink [join {name direction layer edge x_um y_um width_um} \t]
set edges {}
foreach row [lsort -index 0 [lsort -integer -index 1 $rows]] {
  lassign $row edge along name direction layer x y width
  puts $sink [join [list $name $direction $layer $edge [format %.3f $x] [format %.3f $y] [format %.3f $width]] \t]
  dict incr edges $edge
}
close $sink
puts "pin file: [llength $rows] pins ([join [lmap {edge pins} $edges {list $edge $pins}] {, }]) in $::env(PIN_FILE)"
