# SUPPLY CHECK
# Every instance must reach the block's supply pins through the grid, and
# every supply pin of every cell and macro must be on its net.
set block [ord::get_db_block]
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  utl::error FLW 930 "[llength $open_pins] supply pins on no net, first [lrange $open_pins 0 9]"
}

foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt]} {
    utl::error FLW 931 "$net grid is not connected, see grid_$net.rpt"
  }
}
utl::info FLW 932 "supply check passed"

# MACRO PLACEMENT
# check_placement needs every cell placed, so it runs after detailed
# placement. Here each macro must lie in the core on the manufacturing grid,
# overlap no other macro and have no row under it.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax] || [$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "[$inst getName] outside the core or off grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
        [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMax] > [$row_box xMin] && [$row_box xMax] > [$box xMin] &&
        [$box yMax] > [$row_box yMin] && [$row_box yMax] > [$box yMin]} {
      lappend illegal "[$inst getName] over row [$row getName]"
      break
    }
  }
}
if {[llength $illegal]} {
  utl::error FLW 933 "illegal macro placement: [join [lrange $illegal 0 4] {; }]"
}
utl::info FLW 934 "[llength $macros] macros placed legally"
