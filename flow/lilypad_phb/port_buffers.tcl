# PORT BUFFERS BEFORE REPAIR
# The timing-driven placer's own repair replaced the port buffers of many
# north ports with one buffer beside their logic in the spine, so the port
# drove 170 to 190 um of wire down the channel (wire10798/A read 427 ps of
# slew at SS against 320). The placer also took out the mode pins' port
# buffers, and the test_mode port drove its four slices (373 ps).
# Before repair_design, each signal port whose nearest cell stands more than
# TOP_PORT_REACH um from its pin gets a buffer at the pin, and the wire from
# the pin to that buffer is kept from every later repair. repair_design then
# drives the long wire from a cell that it can size and repeat.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr { round($::env(TOP_PORT_REACH) * $units) }]
set core [$block getCoreArea]

# The placement hook kept the mode pins' port buffers from remove_buffers.
# From here on they may be sized like any other cell.
foreach inst [$block getInsts] {
  if { [string match mode_port* [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}

proc pin_center { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The row nearest the pin, and the site in it nearest the pin.
proc site_near { x y width } {
  set best ""
  set best_distance ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set distance [expr { max([$box yMin] - $y, 0, $y - [$box yMax]) + max([$box xMin] - $x, 0, $x - [$box xMax]) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $row
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    return ""
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set site_x [expr { [$box xMin] + round(($x - $width / 2 - [$box xMin]) / double($site)) * $site }]
  set site_x [expr { min(max($site_x, [$box xMin]), [$box xMax] - $width) }]
  return [list $site_x [$box yMin] [$best getOrient]]
}

set master [[ord::get_db] findMaster $::env(TOP_PORT_BUFFER)]
set count 0
set checked 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
       || [$bterm getName] in {clk_core clk_reg} || [$bterm getIoType] ni {INPUT OUTPUT} } {
    continue
  }
  incr checked
  lassign [pin_center $bterm] x y
  set nearest ""
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
    if { $nearest eq "" || $distance < $nearest } {
      set nearest $distance
    }
  }
  if { $nearest eq "" || $nearest <= $reach } {
    continue
  }
  set place [site_near $x $y [$master getWidth]]
  if { $place eq "" } {
    error "No row under port [$bterm getName]."
  }
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(TOP_PORT_BUFFER) \
    -net [sta::find_net [$net getName]] -buffer_name port_buffer -net_name port_buffer_net]]
  lassign $place site_x site_y orient
  $buffer setOrient $orient
  $buffer setLocation $site_x $site_y
  $buffer setPlacementStatus PLACED
  [$bterm getNet] setDoNotTouch 1
  incr count
}
puts "$count of $checked signal ports given a buffer at the pin"

# The new buffers came after the floorplan's global_connect.
global_connect
