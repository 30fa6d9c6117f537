# The flop behind reg_ack loses its reset: its D is fed from its own output
# through an inverter, so it holds whatever it powered up with, as a register
# without reset does while the port is idle.
set block [ord::get_db_block]

set net [[$block findBTerm reg_ack] getNet]
set flop ""
while {$flop eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "reg_ack has no driving cell"
  }
  set master [[$driver getMaster] getName]
  if {[string match SDFH* $master]} {
    set flop $driver
  } elseif {[regexp {^(BUF|INV)} $master]} {
    set net [[$driver findITerm A] getNet]
  } else {
    error "reg_ack is driven through $master, not a buffer or inverter"
  }
}

set hold [odb::dbNet_create $block reg_ack_case_hold]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] reg_ack_case_inverter]
[$inverter findITerm A] connect [[$flop findITerm QN] getNet]
[$inverter findITerm Y] connect $hold
[$flop findITerm D] disconnect
[$flop findITerm D] connect $hold
puts "[$flop getName] now holds its own value"
