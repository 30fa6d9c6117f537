# SHARED STITCH
# The constraint check runs once, on the chains as they are left here.
set check_sdc_tcl $::env(CHECK_SDC_TCL)
set ::env(CHECK_SDC_TCL) $::env(SCRIPTS_DIR)/noop.tcl
source $::env(SCAN_STITCH_TCL)
set ::env(CHECK_SDC_TCL) $check_sdc_tcl

set block [ord::get_db_block]
set db [ord::get_db]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

# CLOCK DOMAIN OF A FLOP
# The clock net is followed up through clock gates and buffers to its port.
proc clock_port { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 950 "no clock port found above [[$iterm getInst] getName]"
}

# CHAINS AS STITCHED
# Each chain is traced from its scan_in port along SI and QN. A
# synchronizer's first stage and the stage after it stay one unit.
proc scan_load { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      lappend loads [$iterm getInst]
    }
  }
  if { [llength $loads] > 1 } {
    utl::error FLW 951 "[$net getName] feeds [llength $loads] scan inputs"
  }
  return [lindex $loads 0]
}

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set latch_count 0
for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set driver [$block findInst scan_out_driver_$chain]
  if { $driver eq "NULL" } {
    utl::error FLW 952 "scan_out_driver_$chain is missing"
  }

  set units {}
  set unit {}
  set flop [scan_load $scan_in]
  while { $flop ne "" } {
    lappend unit $flop
    if { ![regexp {\.stage1(\[\d+\])?(\$|$)} [$flop getName]] } {
      set domain [clock_port [$flop findITerm CLK]]
      lappend units [list $domain $unit]
      set unit {}
    }
    set flop [scan_load [[$flop findITerm QN] getNet]]
  }
  if { [llength $unit] } {
    utl::error FLW 953 "scan chain $chain ends on synchronizer stage [[lindex $unit 0] getName]"
  }

  # ONE GROUP A CLOCK
  # The shared walk climbs from the spine's south edge, so each chain is
  # turned round to end nearest the scan_out pins on that edge. Units keep
  # their order by location within each group. The clk_core group leads,
  # because scan_in is timed on clk_core and a clk_reg flop at the head
  # put that port under the 1250 ps crossing bound.
  set domains [dict create clk_core {}]
  foreach entry [lreverse $units] {
    lassign $entry domain unit
    dict lappend domains $domain {*}$unit
  }
  if { ![llength [dict get $domains clk_core]] } {
    dict unset domains clk_core
  }
  set groups {}
  dict for {domain flops} $domains {
    lappend groups [list $domain $flops]
  }

  # CLK_CORE TAIL
  # scan_out is timed on clk_core, and a chain that ended on a clk_reg flop
  # missed hold there by 31 ps, since the two trees are not balanced. The
  # clk_core unit nearest the pins moves behind the other clocks, through a
  # second lockup latch.
  set core_units {}
  if { [llength $groups] > 1 && [lindex $groups 0 0] eq "clk_core" } {
    foreach entry [lreverse $units] {
      if { [lindex $entry 0] eq "clk_core" } {
        lappend core_units [lindex $entry 1]
      }
    }
  }
  if { [llength $core_units] > 1 } {
    set tail [lindex $core_units end]
    set head [lrange [lindex $groups 0 1] 0 end-[llength $tail]]
    set groups [concat [list [list clk_core $head]] [lrange $groups 1 end] [list [list clk_core $tail]]]
  }

  # RESTITCH
  # A lockup latch, open while the launching clock is low, takes the chain
  # across each change of clock, so the capturing flop sees the data half a
  # cycle later whatever the skew between the two trees.
  set source $scan_in
  set previous ""
  set members {}
  foreach group $groups {
    lassign $group domain flops
    if { $previous ne "" } {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$latch_count]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set source [odb::dbNet_create $block scan_lockup_${latch_count}_q]
      [$latch findITerm Q] connect $source
      lappend members "[$latch getName] lockup"
      incr latch_count
    }
    foreach flop $flops {
      [$flop findITerm SI] connect $source
      set source [[$flop findITerm QN] getNet]
      lappend members "[$flop getName] $domain"
    }
    set previous [lindex $flops end]
  }
  [$driver findITerm A] connect $source

  set flop_count [expr { [llength $members] - [llength $groups] + 1 }]
  set ending [expr { [string match INV* [[$driver getMaster] getName]] ? "inverter" : "buffer" }]
  puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] $flop_count $ending"
  foreach member $members {
    puts $record "  $member"
  }
  utl::info FLW 954 "scan chain $chain: $flop_count flops, clocks [join [lmap group $groups { lindex $group 0 }] { then }]"
}
close $record
utl::info FLW 955 "$latch_count lockup latches"

source $::env(CHECK_SDC_TCL)
