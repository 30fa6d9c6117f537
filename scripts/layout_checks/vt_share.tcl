read_db $::env(LAYOUT_DB)
if {[info exists ::env(LAYOUT_CASE)] && $::env(LAYOUT_CASE) ne ""} {
  puts "case [file tail $::env(LAYOUT_CASE)]"
  source $::env(LAYOUT_CASE)
}
set level $::env(LAYOUT_LEVEL)
set slvt_limit 28.0

# CELL COUNT
# Fill, decap and tap cells carry no logic and are left out, so the share is
# that of the netlist's cells and never falls as the core fills. Macros and
# the slices at the top are not standard cells.
set physical {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
  ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set counts {L 0 R 0 SL 0 other 0}
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in $physical} {
    incr left_out
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  puts "FAIL vt/$level no standard cells in [file tail $::env(LAYOUT_DB)]"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "Vt mix of %s in %s: %d cells (%d LVT, %d RVT, %d SLVT, %d other), %d fill, decap and tap cells left out" \
  $level [file tail $::env(LAYOUT_DB)] $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
  [dict get $counts other] $left_out]
puts [format "FIGURE vt_%s_slvt_pct %.1f" $level $share]
set ok [expr {$share <= $slvt_limit && [dict get $counts other] == 0}]
puts [format "%-4s vt/%-20s SLVT %.1f%% of cells, limit %.0f%%" [expr {$ok ? "ok" : "FAIL"}] $level $share $slvt_limit]
exit [expr {!$ok}]
