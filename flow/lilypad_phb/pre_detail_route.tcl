# M8 GUIDES AT PORTS
# A port pin on M7 whose buffer stands in the tile below it gets a guide
# stack up to M8 in that one tile, and detailed routing stops on any guide
# outside M2 to M7 (DRT-0155). Such an M8 guide repeats an M7 guide of the
# same net in the same place and is dropped. Any other M8 guide is an error.
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  set upper {}
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    switch [[$guide getLayer] getName] {
      M7 { lappend boxes $key }
      M8 { lappend upper [list $guide $key] }
    }
  }
  foreach entry $upper {
    lassign $entry guide key
    if { $key ni $boxes } {
      utl::error FLW 963 "[$net getName] has an M8 guide at $key with no M7 guide under it."
    }
    odb::dbGuide_destroy $guide
    incr dropped
  }
}
utl::info FLW 964 "$dropped M8 guides at port pins dropped"
