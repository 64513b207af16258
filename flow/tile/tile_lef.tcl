read_db $::env(TILE_ODB)

set view $::env(TILE_LEF)
write_abstract_lef -bloat_occupied_layers $view

# OUTLINE
# The bloated abstract obstructs the bounding box on every layer, notch included. The notch
# belongs to the tag pipeline, so each of those obstructions becomes the two rectangles of the
# L, split at the notch's inner corner.
set die [[ord::get_db_block] getDieArea]
set width [format %g [ord::dbu_to_microns [$die xMax]]]
set height [format %g [ord::dbu_to_microns [$die yMax]]]
set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set x [format %g [ord::dbu_to_microns [$point x]]]
  set y [format %g [ord::dbu_to_microns [$point y]]]
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
    set corner [list $x $y]
  }
}
if {![info exists corner]} {
  utl::error FLW 30 "the outline has no notch"
}
lassign $corner notch_x notch_y

set source [open $view]
set text [read $source]
close $source
set box [string map {. \\.} "RECT  0 0 $width $height ;"]
set count [regsub -all -line "^(\\s*)$box$" $text \
  "\\1RECT  0 0 $width $notch_y ;\n\\1RECT  0 $notch_y $notch_x $height ;" text]
if {!$count} {
  utl::error FLW 31 "no bounding-box obstruction found in $view"
}
set sink [open $view w]
puts -nonewline $sink $text
close $sink
puts "tile abstract: $count layers obstructed over the L, notch corner at $notch_x $notch_y"
