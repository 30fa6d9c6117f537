# A slice floorplan broken four ways, each of which check_floorplan.tcl must
# report: a data bank turned to R180, an ingress pin moved to the north edge,
# a scan chain cut at one flop, and a seventh metal layer allowed.
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

set bterm [$block findBTerm "in_tdata\[0\]"]
set old_pin [lindex [$bterm getBPins] 0]
set box [lindex [$old_pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set depth [$box getDY]
set top [[$block getDieArea] yMax]
odb::dbBPin_destroy $old_pin
set new_pin [odb::dbBPin_create $bterm]
odb::dbBox_create $new_pin $layer $x [expr {$top - $depth}] [expr {$x + $width}] $top
$new_pin setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

set ::env(MAX_ROUTING_LAYER) M7
