# PLACEMENT FOR ORDERING
# With every pin fixed by the floorplan, the flow skips this placement, so
# it runs here: the chains are ordered by location.
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -density [place_density_with_lb_addon]
}

# SCAN FLOPS AND SYNCHRONIZERS
# A synchronizer's first stage is followed by its second in the chain, so
# its output reaches no other flop and no chain ends on it.
set dbu [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}

# Synthesis names the second stage after the wrapper's output, so it is
# found as the only flop that the first stage feeds, through at most three
# gates (the synchronous reset).
proc flops_fed_by {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_fed_by [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set units {}
set paired {}
dict for {name inst} $flops {
  if {[regexp {\.stage1(\[\d+\])?(\$|$)} $name]} {
    set second [flops_fed_by [[$inst findITerm QN] getNet] 3]
    if {[llength $second] != 1} {
      utl::error FLW 940 "synchronizer stage [$inst getName] feeds [llength $second] flops, not one"
    }
    lappend units [list $inst $second]
    lappend paired $inst $second
  }
}
dict for {name inst} $flops {
  if {$inst ni $paired} {
    lappend units [list $inst]
  }
}

# ORDER BY LOCATION
# Bands 5.4 um high are walked west to east and back, and the walk is cut
# into chains of equal length.
set band [expr {round(5.4 * $dbu)}]
set keyed {}
foreach unit $units {
  lassign [[lindex $unit 0] getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $unit]
}
set walk [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

set count [dict size $flops]
set chain_count $::env(SCAN_CHAINS)
set chains {}
set pending {}
set index 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$count / $chain_count + ($chain < $count % $chain_count)}]
  set members {}
  while {[llength $members] < $length} {
    if {[llength $pending] && [llength [lindex $pending 0]] <= $length - [llength $members]} {
      set unit [lindex $pending 0]
      set pending [lrange $pending 1 end]
    } elseif {$index < [llength $walk]} {
      set unit [lindex $walk $index]
      incr index
      # A pair that would overrun the chain waits for the next one.
      if {[llength $unit] > $length - [llength $members]} {
        lappend pending $unit
        continue
      }
    } else {
      utl::error FLW 941 "scan chain $chain can't be filled to $length flops"
    }
    lappend members {*}$unit
  }
  lappend chains $members
}
if {[llength $pending] || $index < [llength $walk]} {
  utl::error FLW 942 "scan flops left over after $chain_count chains"
}

# STITCH
# SDFH has only QN, so every stage inverts. A chain of odd length ends in an
# inverter and one of even length in a buffer, so that scan_out repeats
# scan_in after as many cycles as the chain is long.
set db [ord::get_db]
set inverter [$db findMaster INVx2_ASAP7_75t_L]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 943 "scan_in\[$chain\] or scan_out\[$chain\] is not a port"
  }
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $source
  }
  foreach flop $members {
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
  }

  # The RTL ties scan_out low, through a buffer that synthesis adds. That
  # driver lets go of the port, and the chain drives it.
  set sink [$scan_out getNet]
  if {$sink eq "NULL"} {
    set sink [odb::dbNet_create $block "scan_out\[$chain\]"]
    $scan_out connect $sink
  }
  foreach iterm [$sink getITerms] {
    if {[$iterm isOutputSignal]} {
      if {![regexp {^(TIE|BUF)} [[[$iterm getInst] getMaster] getName]]} {
        utl::error FLW 944 "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not by a tie"
      }
      $iterm disconnect
    }
  }
  set odd [expr {[llength $members] % 2}]
  set driver [odb::dbInst_create $block [expr {$odd ? $inverter : $buffer}] "scan_out_driver_$chain"]
  [$driver findITerm A] connect $source
  [$driver findITerm Y] connect $sink

  puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members] [expr {$odd ? {inverter} : {buffer}}]"
  foreach flop $members {
    puts $record "  [$flop getName]"
  }
}
close $record

# The ties and buffers that drove scan_out now drive nothing.
eliminate_dead_logic
global_connect

set lengths [lmap members $chains {llength $members}]
utl::info FLW 945 "$count scan flops in $chain_count chains of [join $lengths {, }]"

source $::env(CHECK_SDC_TCL)
