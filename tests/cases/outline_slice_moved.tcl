# u_slice1 moved 2 um east, so the channel of the upper row widens to about
# 14 um and the upper and lower columns no longer line up. The slice's own
# database has no such instance and is left as it is.
set block [ord::get_db_block]
set slice [$block findInst u_slice1]
if {$slice ne "NULL"} {
  $slice setPlacementStatus PLACED
  lassign [$slice getLocation] x y
  $slice setLocation [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
}
