read_db $::env(LAYOUT_DB)
if {[info exists ::env(LAYOUT_CASE)] && $::env(LAYOUT_CASE) ne ""} {
  puts "case [file tail $::env(LAYOUT_CASE)]"
  source $::env(LAYOUT_CASE)
}
set level $::env(LAYOUT_LEVEL)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0
proc verdict {ok item text} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}
proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# TARGETS
# The slice core is sized at 54% of the scanned netlist, and the tree and
# hold repair add cells after that. The band of 2 points is the one the
# placement check in CI uses, so a core that needs resizing shows at either
# stage. Near square allows 5% between the sides, because the width is set
# by the bank row and the height by the utilization, each rounded to the
# row and track grid. The top's height is rounded to a whole row (0.27 um
# on 558 um), which moves its ratio by under 0.001, so 0.01 is ample.
set utilization_target 54.0
set utilization_band 2.0
set slice_aspect_limit 1.05
set top_aspect 1.5
set top_aspect_band 0.01
set channel_limit 12.0
set signal_top_layer M7

puts "outline of $level in [file tail $::env(LAYOUT_DB)]"

# OUTLINE AND UTILIZATION
# Utilization is counted as report_design_area counts it: every instance but
# fill cells, macros included, over the core area.
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * [rsz::design_area] * 1e12 / $core_area}]
puts [format "FIGURE outline_%s_width_um %.2f" $level $width]
puts [format "FIGURE outline_%s_height_um %.2f" $level $height]
puts [format "FIGURE outline_%s_aspect %.3f" $level $aspect]
puts [format "FIGURE outline_%s_utilization_pct %.1f" $level $utilization]

if {$level eq "phb_slice"} {
  verdict [expr {$aspect <= $slice_aspect_limit}] outline/aspect \
    [format "%.2f x %.2f um, %.3f:1, limit %.2f:1" $width $height $aspect $slice_aspect_limit]
  verdict [expr {abs($utilization - $utilization_target) <= $utilization_band}] outline/utilization \
    [format "%.1f%% of %.0f um2, target %.0f +/- %.0f" $utilization $core_area $utilization_target $utilization_band]
  puts [expr {$failures ? "OUTLINE CHECK FAILED: $failures items" : "OUTLINE CHECK PASSED"}]
  exit [expr {$failures > 0}]
}

verdict [expr {abs($aspect - $top_aspect) <= $top_aspect_band && $height > $width}] outline/aspect \
  [format "%.2f x %.2f um, %.3f:1, target %.1f:1 +/- %.2f, taller than wide" $width $height $aspect $top_aspect \
    $top_aspect_band]
puts [format "     utilization %.1f%% of %.0f um2" $utilization $core_area]

# SLICE PLACEMENT
# Two slices stand above the spine in R0 and two below it in MX, so each
# faces the spine with its I/O edge. The slices of a row share one row
# line, the rows share their columns, and the channel between the slices
# of a row is measured edge to edge.
set slices [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "phb_slice" ? $inst : [continue]}
}]
verdict [expr {[llength $slices] == 4}] slices/count "[llength $slices] phb_slice instances"
if {[llength $slices] != 4} {
  puts "OUTLINE CHECK FAILED: $failures items"
  exit 1
}

set columns {}
set edges {}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set upper {}
set lower {}
foreach inst $slices {
  set box [$inst getBBox]
  if {[$box yMin] >= $middle} {
    lappend upper [list [$box xMin] $inst]
  } elseif {[$box yMax] <= $middle} {
    lappend lower [list [$box xMin] $inst]
  } else {
    verdict 0 slices/row "[$inst getName] straddles the middle of the die"
  }
}
verdict [expr {[llength $upper] == 2 && [llength $lower] == 2}] slices/rows \
  "[llength $upper] above the spine, [llength $lower] below"

foreach {row members orient} [list upper $upper R0 lower $lower MX] {
  if {[llength $members] != 2} {
    continue
  }
  lassign [lmap entry [lsort -integer -index 0 $members] {lindex $entry 1}] west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  foreach inst [list $west $east] {
    verdict [expr {[$inst getOrient] eq $orient}] slices/orient \
      "[$inst getName] $row row in [$inst getOrient], expected $orient"
  }
  verdict [expr {[$west_box yMin] == [$east_box yMin]}] slices/row_line \
    [format "%s row: %s at y %.3f um, %s at y %.3f um" $row [$west getName] [um [$west_box yMin]] \
      [$east getName] [um [$east_box yMin]]]
  set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  puts [format "FIGURE outline_lilypad_phb_channel_%s_um %.3f" $row $channel]
  verdict [expr {$channel > 0 && $channel <= $channel_limit}] slices/channel \
    [format "%s row: %.3f um between %s and %s, limit %.0f um" $row $channel [$west getName] [$east getName] \
      $channel_limit]
  dict set columns $row [list [$west_box xMin] [$east_box xMin]]
  dict set edges $row [list [$west_box yMin] [$west_box yMax]]
}
if {[dict exists $columns upper] && [dict exists $columns lower]} {
  verdict [expr {[dict get $columns upper] eq [dict get $columns lower]}] slices/columns \
    "west edges at [lmap x [dict get $columns upper] {um $x}] um above, [lmap x [dict get $columns lower] {um $x}] um below"
  set spine [um [expr {[lindex [dict get $edges upper] 0] - [lindex [dict get $edges lower] 1]}]]
  puts [format "FIGURE outline_lilypad_phb_spine_um %.2f" $spine]
}

# ROUTING LAYERS
# Signal wires stay on M7 and below, and M8 and M9 carry only the supplies.
# Before routing only the grid is in the database, which the note says.
set signal_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
set high_signal {}
set supply_only {}
set signal_wires 0
proc shape_layers {net} {
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend layers [$via getTopLayer]
      } else {
        lappend layers [$box getTechLayer]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        lappend layers $layer
      }
    }
  }
  return $layers
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {!$supply && [$net getWire] ne "NULL"} {
    incr signal_wires
  }
  foreach layer [lsort -unique [shape_layers $net]] {
    if {$supply || [$layer getRoutingLevel] == 0} {
      continue
    }
    if {[$layer getRoutingLevel] > $signal_level} {
      lappend high_signal "[$net getName] on [$layer getName]"
    }
  }
}
verdict [expr {![llength $high_signal]}] layers/signal \
  [string trim "[llength $high_signal] signal nets above $signal_top_layer [lrange $high_signal 0 2]"]
if {$signal_wires == 0} {
  puts "note: no signal net is routed in this database, so only the supply grid and any special wires are checked"
}
set supply_layers_found {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach layer [shape_layers $net] {
    dict set supply_layers_found [$layer getName] 1
  }
}
puts "     supply wiring on [join [lsort -dictionary [dict keys $supply_layers_found]] {, }]"

puts [expr {$failures ? "OUTLINE CHECK FAILED: $failures items" : "OUTLINE CHECK PASSED"}]
exit [expr {$failures > 0}]
