# Die and core from the slice's size: two slices and the channel across, and
# a height of 1.5 times the width, which leaves the spine between the two
# rows of slices. The slices stand on the core's north and south edges. One
# row of margin there keeps the outermost rails inside the die, and the east
# and west margins keep the slices' origins on the M5 track grid.
set slice_master [[ord::get_db] findMaster phb_slice]
if { $slice_master == "NULL" } {
  error "No phb_slice master is loaded."
}
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    set row_height [ord::dbu_to_microns [$site getHeight]]
  }
}

set channel $::env(TOP_CHANNEL_WIDTH)
set margin $::env(TOP_EDGE_MARGIN)

set die_width [expr { 2 * $slice_width + $channel + 2 * $margin }]
set die_height [expr { round($::env(TOP_ASPECT_RATIO) * $die_width / $row_height) * $row_height }]
set spine [expr { $die_height - 2 * $slice_height - 2 * $row_height }]
if { $spine < $::env(TOP_SPINE_MIN_HEIGHT) } {
  error [format "The spine would be %.2f um, under %.0f um." $spine $::env(TOP_SPINE_MIN_HEIGHT)]
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $row_height [expr { $die_width - $margin }] [expr { $die_height - $row_height }]]
puts [format "Outline %.2f x %.2f um from slices of %.2f x %.2f um, spine %.2f um." \
  $die_width $die_height $slice_width $slice_height $spine]
