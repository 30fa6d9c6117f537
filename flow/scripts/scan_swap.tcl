# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and Vt. The pins differ, so
# swapMaster refuses: each flop is rebuilt under its own name. Both have only QN,
# and SDFH with SE low gives QN = !D, so the function is unchanged. Until the
# chains are stitched after global placement, SI takes the flop's own QN, so
# no scan input is left open and unconstrained.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en has no net: the RTL must declare the scan ports"
}

set swapped 0
set unscannable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${inst_name}_qn]
      [$scan_flop findITerm QN] connect $output
    }
    [$scan_flop findITerm SI] connect $output
    incr swapped
  } elseif {[$master isSequential] && ![string match ICG* $name] && ![$master isBlock]} {
    lappend unscannable "[$inst getName] ($name)"
  }
}

# Latches, falling-edge and asynchronous flops have no scan twin here, so the
# RTL must not have them.
if {[llength $unscannable]} {
  utl::error FLW 903 "sequential cells without a scan twin: [join $unscannable {, }]"
}
utl::info FLW 904 "scan swap: $swapped flops now SDFH"
