# A functional flop takes its D from scan_in[0], so its next state depends on
# scan_in with scan_en low.
set block [ord::get_db_block]

set scan_net [[$block findBTerm "scan_in\[0\]"] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $scan_net
    puts "D of [$inst getName] now on scan_in\[0\]"
    break
  }
}
