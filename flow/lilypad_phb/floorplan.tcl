source $::env(SCAN_SWAP_TCL)

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

# Index of the top-level port bit that drives or reads the instance pin.
proc port_bit { inst pin_name port_name } {
  set net [[$inst findITerm $pin_name] getNet]
  if { $net == "NULL" } {
    return -1
  }
  foreach bterm [$net getBTerms] {
    if { [regexp "^${port_name}\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> bit] } {
      return $bit
    }
  }
  return -1
}

# SLICES
# Slice s sits in row s / 2 (upper first) and column s % 2 (west first), found
# by the ingress valid bit that reaches it. The upper pair stands in R0 and the
# lower pair in MX, so every I/O edge faces the spine.
set slices [instances_of phb_slice]
if { [llength $slices] != 4 } {
  error "Expected four phb_slice instances, found [llength $slices]."
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

set slice_of_index {}
foreach inst $slices {
  set index [port_bit $inst in_tvalid in_tvalid]
  if { $index < 0 || $index > 3 || [dict exists $slice_of_index $index] } {
    error "Cannot tell which slice [$inst getName] is from in_tvalid."
  }
  dict set slice_of_index $index $inst
}

# Origins on the M5 track pitch (48 nm) put the slice pins on the top's
# tracks.
proc on_pitch { value } {
  return [expr { floor($value / 0.048 + 1e-6) * 0.048 }]
}

foreach index {0 1 2 3} {
  set inst [dict get $slice_of_index $index]
  set x [on_pitch [expr { $index % 2 == 0 ? $core_left : $core_right - $slice_width }]]
  if { $index < 2 } {
    set y [expr { $core_top - $slice_height }]
    set orient R0
  } else {
    set y $core_bottom
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set west_right [ord::dbu_to_microns [[[dict get $slice_of_index 0] getBBox] xMax]]
set east_left [ord::dbu_to_microns [[[dict get $slice_of_index 1] getBBox] xMin]]
set channel [expr { $east_left - $west_right }]
set channel_center [expr { ($west_right + $east_left) / 2.0 }]
set spine_bottom [ord::dbu_to_microns [[[dict get $slice_of_index 2] getBBox] yMax]]
set spine_top [ord::dbu_to_microns [[[dict get $slice_of_index 0] getBBox] yMin]]
set spine_center [expr { ($spine_bottom + $spine_top) / 2.0 }]
if { $channel > $::env(TOP_CHANNEL_WIDTH) + 0.001 } {
  error "Channel between slices is [format %.3f $channel] um, over $::env(TOP_CHANNEL_WIDTH) um."
}
puts "Slices placed: channel [format %.3f $channel] um, spine [format %.2f [expr { $spine_top - $spine_bottom }]] um."

# CHANNELS
# Global placement keeps logic out of the two channels between the slices,
# which carry the clock trunk and the north and south pins' wires. Logic
# placed there (the register bridge, the reset synchronizers) sat 140 um
# from the register tree and reached its clock 90 ps after the rest. The
# blockages are soft, so legalization can still put the trunk's buffers and
# the pins' buffers there.
set core_box [$block getCoreArea]
foreach { bottom top } [list [$core_box yMin] [[[dict get $slice_of_index 2] getBBox] yMax] \
                             [[[dict get $slice_of_index 0] getBBox] yMin] [$core_box yMax]] {
  set blockage [odb::dbBlockage_create $block [[[dict get $slice_of_index 0] getBBox] xMax] $bottom \
    [[[dict get $slice_of_index 1] getBBox] xMin] $top]
  $blockage setSoft
}

# Tie cells were placed beside their loads before the slices had a place,
# so some sit under a slice now. Global placement puts them again.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus NONE
  }
}

# DIRECTORY
# Two columns of two banks at the spine's centre, pins facing each other
# across the directory logic and the clock trunk between them.
set banks [instances_of fakeram7_256x32]
if { [llength $banks] != 4 } {
  error "Expected four fakeram7_256x32 directory banks, found [llength $banks]."
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set bank_gap 30.0
set bank_spacing 4.0

set column_bottom [expr { $spine_center - $bank_height - $bank_spacing / 2.0 }]
foreach inst $banks position {0 1 2 3} {
  set row [expr { $position % 2 }]
  set y [expr { $column_bottom + $row * ($bank_height + $bank_spacing) }]
  if { $position < 2 } {
    set x [expr { $channel_center - $bank_gap / 2.0 - $bank_width }]
    set orient MY
  } else {
    set x [expr { $channel_center + $bank_gap / 2.0 }]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list [on_pitch $x] [on_pitch $y]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# PINS
# West and east: each slice's lane on M4, in the spine, the upper slices'
# lanes in the upper half. A lane follows its slice pins' order along the
# edge, so the bus turns into the slice without crossing itself.
proc slice_pin_x { bterm } {
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == "phb_slice" } {
      return [list [$iterm getInst] [ord::dbu_to_microns [[$iterm getBBox] xMin]]]
    }
  }
  error "Port [$bterm getName] reaches no slice."
}

set lane_step 6
set lane_pitch [expr { $lane_step * 0.048 }]
set lane_margin 4.0

# M4 tracks lie at 0.012 + k * 0.048 um.
proc place_lane { names edge_x start step } {
  set track [expr { round(($start - 0.012) / 0.048) }]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list [expr { $edge_x == 0 ? 0.24 : $edge_x - 0.24 }] [expr { 0.012 + $track * 0.048 }]] \
      -pin_size {0.48 0.024} -force_to_die_boundary
    incr track $step
  }
}

foreach side {west east} prefix {in_ out_} edge_x [list 0 $die_width] {
  set lanes {}
  foreach bterm [$block getBTerms] {
    if { [string match "${prefix}*" [$bterm getName]] } {
      lassign [slice_pin_x $bterm] inst x
      dict lappend lanes [$inst getName] [list [$bterm getName] $x]
    }
  }
  # Outer lanes belong to the slices nearest the edge.
  if { $side == "west" } {
    set upper [list [dict get $slice_of_index 0] [dict get $slice_of_index 1]]
    set lower [list [dict get $slice_of_index 2] [dict get $slice_of_index 3]]
    set order -increasing
  } else {
    set upper [list [dict get $slice_of_index 1] [dict get $slice_of_index 0]]
    set lower [list [dict get $slice_of_index 3] [dict get $slice_of_index 2]]
    set order -decreasing
  }
  set top [expr { $spine_top - $lane_margin }]
  foreach inst $upper {
    set names [lmap pin [lsort -real $order -index 1 [dict get $lanes [$inst getName]]] { lindex $pin 0 }]
    place_lane $names $edge_x $top [expr { -$lane_step }]
    set top [expr { $top - [llength $names] * $lane_pitch - 2.0 }]
  }
  set bottom [expr { $spine_bottom + $lane_margin }]
  foreach inst $lower {
    set names [lmap pin [lsort -real $order -index 1 [dict get $lanes [$inst getName]]] { lindex $pin 0 }]
    place_lane $names $edge_x $bottom $lane_step
    set bottom [expr { $bottom + [llength $names] * $lane_pitch + 2.0 }]
  }
  if { $bottom > $top } {
    error "The $side lanes overlap: the spine is too short for them at this pitch."
  }
}

# North and south: M7 only, since the top crosses the slices on M7 alone.
# The pins take every other free track between the M7 power straps, from the
# channel outwards, clk_core nearest the centre.
set strap_width $::env(TOP_M7_STRAP_WIDTH)
set strap_half_pitch [expr { $::env(TOP_M7_STRAP_PITCH) / 2.0 }]
set strap_center [expr { $core_left + $::env(TOP_M7_STRAP_OFFSET) }]
set strap_clearance [expr { $strap_width / 2.0 + 0.25 }]
set free_x {}
for { set track 0 } { 0.016 + $track * 0.064 < $die_width - 1.0 } { incr track } {
  set x [expr { 0.016 + $track * 0.064 }]
  set phase [expr { fmod($x - $strap_center + 1000 * $strap_half_pitch, $strap_half_pitch) }]
  if { $x > 1.0 && $phase > $strap_clearance && $phase < $strap_half_pitch - $strap_clearance } {
    lappend free_x $x
  }
}
set pin_x {}
foreach { x skipped } $free_x {
  lappend pin_x $x
}

# Positions of count pins from x outwards, west (-1) or east (1).
proc positions_from { pin_x x count direction } {
  if { $direction > 0 } {
    set first [expr { [lsearch -real -sorted -bisect $pin_x $x] + 1 }]
    return [lrange $pin_x $first [expr { $first + $count - 1 }]]
  }
  set last [lsearch -real -sorted -bisect $pin_x $x]
  return [lreverse [lrange $pin_x [expr { $last - $count + 1 }] $last]]
}

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc place_row { names edge_y positions } {
  foreach name $names x $positions {
    place_pin -pin_name $name -layer M7 -location [list $x [expr { $edge_y == 0 ? 0.24 : $edge_y - 0.24 }]] \
      -pin_size {0.032 0.48} -force_to_die_boundary
  }
}

# Each slice's scan ports stand on the die edge straight across the slice
# from its scan pins, north for the upper pair and south for the lower, so
# their wires cross one slice on M7 and never the spine. From the south
# edge the upper slices' pass-throughs missed setup by up to 68 ps.
set north_x $pin_x
set south_x $pin_x
foreach bterm [$block getBTerms] {
  if { ![string match "scan_*" [$bterm getName]] || [$bterm getNet] == "NULL" } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] != "phb_slice" } {
      continue
    }
    dict for { slice_index slice } $slice_of_index {
      if { $slice == $inst } {
        set index $slice_index
      }
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set edge [expr { $index < 2 ? "north" : "south" }]
    set free [set ${edge}_x]
    set nearest [lsearch -real -sorted -bisect $free $x]
    if { $nearest < 0 || ($nearest + 1 < [llength $free] &&
         [lindex $free [expr { $nearest + 1 }]] - $x < $x - [lindex $free $nearest]) } {
      incr nearest
    }
    place_row [list [$bterm getName]] [expr { $edge == "north" ? $die_height : 0 }] [list [lindex $free $nearest]]
    set ${edge}_x [lreplace $free $nearest $nearest]
  }
}

set north_west [port_names {rst_core_n vd_valid vd_ready vd_data*}]
set north_east [port_names {clk_reg rst_reg_n reg_req reg_ack reg_write reg_err reg_addr* reg_wdata* reg_rdata*}]
set clock_x [lindex [positions_from $north_x $channel_center 1 1] 0]
place_row clk_core $die_height [list $clock_x]
place_row $north_west $die_height [positions_from $north_x [expr { $clock_x - 0.001 }] [llength $north_west] -1]
place_row $north_east $die_height [positions_from $north_x $clock_x [llength $north_east] 1]

set south_west [port_names {scan_en test_mode mbist_mode mbist_done mbist_fail}]
set south_east [port_names [list {scan_in\[[0-3]\]} {scan_out\[[0-3]\]}]]
place_row $south_west 0 [positions_from $south_x $channel_center [llength $south_west] -1]
place_row $south_east 0 [positions_from $south_x $channel_center [llength $south_east] 1]

foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    error "Port [$bterm getName] has no edge in the floorplan."
  }
}

source $::env(CHECK_SDC_TCL)
