# TILE OUTLINE
# Revision B cedes 77 rows (20.79 um) along the notch's south edge to the tag pipeline. That edge
# is the only one that moves, so the return pins on the notch's west edge keep revision A's place
# even though the edge grows longer.
set tile_width 516
set tile_height 428.62
set notch_x 100
set return_y 310.12                     ;# first return pin, 2 um above revision A's notch corner

set notch_y_by_revision {A 308.12 B 287.33}
if {![dict exists $notch_y_by_revision $::env(TILE_REVISION)]} {
  utl::error FLW 50 "unknown tile revision $::env(TILE_REVISION), expected A or B"
}
set notch_y [dict get $notch_y_by_revision $::env(TILE_REVISION)]
