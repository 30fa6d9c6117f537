# Two scan flops of different chains exchange their scan inputs: the 101st
# flop of chain 1 and the 301st of chain 2. Chain 1 then runs into the tail
# of chain 2 and the other way round, so both lengths change.
set block [ord::get_db_block]

# Buffers on the way (port buffers, repair buffers) are searched through.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [string match BUF* $master]} {
      set flop [next_flop [[[$iterm getInst] findITerm Y] getNet]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

proc chain_flop {block chain position} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set step 0} {$step <= $position} {incr step} {
    set flop [next_flop $net]
    if {$flop eq ""} {
      error "chain $chain ends before flop $position"
    }
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

set first [chain_flop $block 1 100]
set second [chain_flop $block 2 300]
set first_source [[$first findITerm SI] getNet]
set second_source [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_source
[$second findITerm SI] connect $first_source
puts "scan inputs of [$first getName] and [$second getName] exchanged"
