# DATABASE
# The slice makefile gives the database (CHECK_DB) and the flow's settings in
# the environment. A case script (CHECK_CASE) may break the database first.
# Nothing here is timed, so no Liberty is read.
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "applying [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
set utilization_target 54.0
set utilization_tolerance 2.0
set aspect_limit 1.10
set channel_target 10.0
set pin_edge_clearance 8.0
set chain_target 8
set top_layer M6

# SETTINGS
verdict [expr {$::env(CORE_UTILIZATION) == $utilization_target}] settings/utilization \
  "CORE_UTILIZATION $::env(CORE_UTILIZATION), target $utilization_target"
verdict [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] settings/layers \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), target $top_layer"
verdict [expr {$::env(SCAN_CHAINS) == $chain_target}] settings/chains \
  "SCAN_CHAINS $::env(SCAN_CHAINS), target $chain_target"
verdict [expr {abs($::env(SLICE_BANK_CHANNEL) - $channel_target) <= 1.0}] settings/channel \
  "SLICE_BANK_CHANNEL $::env(SLICE_BANK_CHANNEL) um, target $channel_target um"

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
verdict [expr {$aspect <= $aspect_limit}] outline/aspect \
  [format "%.2f x %.2f um, %.3f:1, limit %.2f:1" $die_width $die_height $aspect $aspect_limit]

set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $area / $core_area}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] outline/utilization \
  [format "%.1f%% of %.0f um2, target %.0f +/- %.0f" $utilization $core_area $utilization_target $utilization_tolerance]

# MACROS
# Each lies in the core on the manufacturing grid and overlaps no other. The
# data banks stand flush with the north edge. A pin edge faces a channel or
# open core, never another macro or the core edge.
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set overlaps {}
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
        [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      lappend overlaps [$other getName]
    }
  }
  verdict [expr {$inside && $on_grid && ![llength $overlaps]}] macro/legal \
    "$name [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]) overlaps {$overlaps}"

  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    verdict [expr {[$box yMax] == [$core yMax]}] macro/north_edge "$name top [um [$box yMax]] um"
  }

  # Pin edge: where the signal pins lie, and the room in front of it.
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_x [[$iterm getBBox] xMin]
    }
  }
  set pin_x [lsort -integer $pin_x]
  set west_facing [expr {[lindex $pin_x 0] - [$box xMin] < [$box xMax] - [lindex $pin_x end]}]
  set room [expr {$west_facing ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$west_facing && [$other_box xMax] <= [$box xMin]} {
      set room [expr {min($room, [$box xMin] - [$other_box xMax])}]
    } elseif {!$west_facing && [$other_box xMin] >= [$box xMax]} {
      set room [expr {min($room, [$other_box xMin] - [$box xMax])}]
    }
  }
  verdict [expr {[um $room] >= $pin_edge_clearance}] macro/pin_edge \
    [format "%s pins face %s, %.2f um clear" $name [expr {$west_facing ? "west" : "east"}] [um $room]]
}

# Facing banks share one channel.
set banks [lsort -dictionary -index 0 [lmap inst $macros {
  expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [list [$inst getName] $inst] : [continue]}
}]]
foreach {west east} [lmap entry $banks {lindex $entry 1}] {
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  verdict [expr {abs($gap - $channel_target) <= 1.0 && [$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] \
    macro/pair "[$west getName] [$west getOrient], [$east getName] [$east getOrient], channel [format %.2f $gap] um"
}

# KEEP-OUTS
# No row lies under a macro or within its halo, so no cell can be legalized
# there. On a detail-placed database every cell is checked too.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo_x && [$box xMax] + $halo_x > [$row_box xMin] &&
        [$row_box yMax] > [$box yMin] - $halo_y && [$box yMax] + $halo_y > [$row_box yMin]} {
      lappend intruders "[$row getName] at [um [$row_box yMin]] um by [$inst getName]"
    }
  }
}
verdict [expr {![llength $intruders]}] keepout/rows \
  "[llength $intruders] row pieces within a halo of [um $halo_x] x [um $halo_y] um [lrange $intruders 0 2]"

set legalized [regexp {^[3-6]_(5|place|[0-9]_cts|cts|[0-9]_grt|[0-9]_route|route|[0-9]_fill|final)} [file tail $::env(CHECK_DB)]]
if {$legalized} {
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$cell xMax] > [$box xMin] - $halo_x && [$box xMax] + $halo_x > [$cell xMin] &&
          [$cell yMax] > [$box yMin] - $halo_y && [$box yMax] + $halo_y > [$cell yMin]} {
        lappend intruders [$inst getName]
      }
    }
  }
  verdict [expr {![llength $intruders]}] keepout/cells "[llength $intruders] cells in a halo [lrange $intruders 0 2]"
}

# PINS
# Every signal pin is on the south edge: in_* in the west third, out_* in
# the east third, the rest in the middle third. Supply pins are M6 straps.
set third [expr {[$die dx] / 3.0}]
set signal_pins 0
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $top_layer} {
          lappend misplaced "$name on $layer"
        }
        continue
      }
      incr signal_pins
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      if {[string match in_* $name]} {
        set fits [expr {$x < $third}]
      } elseif {[string match out_* $name]} {
        set fits [expr {$x > 2 * $third}]
      } else {
        set fits [expr {$x >= $third && $x <= 2 * $third}]
      }
      if {!$fits || [$box yMin] != [$die yMin] || $layer ni {M4 M5 M6}} {
        lappend misplaced [format "%s at (%.2f, %.2f) on %s" $name [um $x] [um [$box yMin]] $layer]
      }
    }
  }
}
verdict [expr {![llength $misplaced]}] pin/side \
  "$signal_pins signal pins, [llength $misplaced] off their third of the south edge [lrange $misplaced 0 2]"

# ROUTING LAYERS
set high {}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
verdict [expr {![llength $high]}] layers/top "[llength [lsort -unique $high]] nets above $top_layer [lrange [lsort -unique $high] 0 2]"

# SCAN CHAINS
# Each chain is traced from scan_in[k] through the SI pins to scan_out[k],
# through buffers and inverters, counting inversions. Every scan flop is on
# exactly one chain, the lengths differ by one at most, no chain ends on a
# synchronizer's first stage, and scan_out repeats scan_in uninverted.
proc scan_loads {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set step [string match INV* $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 0
  }
}
set lengths {}
for {set chain 0} {$chain < $chain_target} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict 0 scan/chain "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set last ""
  set end ""
  while {1} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      set end "branches to [llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object step
    incr inversions $step
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {![dict exists $scan_flops $object] || [dict get $scan_flops $object]} {
      set end "revisits [$object getName]"
      break
    }
    dict set scan_flops $object 1
    incr length
    incr inversions
    set last [$object getName]
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
  verdict [expr {$end eq "scan_out\[$chain\]" && $inversions % 2 == 0}] scan/chain \
    "scan_in\[$chain\] -> $end, $length flops, $inversions inversions"
  verdict [expr {![regexp {\.stage1(\[\d+\])?(\$|$)} $last]}] scan/last_flop "chain $chain ends on $last"
}
set missed [llength [lmap {inst seen} $scan_flops {expr {$seen ? [continue] : $inst}}]]
verdict [expr {$missed == 0}] scan/coverage "[dict size $scan_flops] scan flops, $missed on no chain"
set plain [llength [lmap inst [$block getInsts] {expr {[regexp {^DFF} [[$inst getMaster] getName]] ? $inst : [continue]}}]]
verdict [expr {$plain == 0}] scan/flops "$plain flops without scan"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict [expr {$spread <= 1}] scan/balance "lengths [join $lengths {, }]"
}

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures items" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures > 0}]
