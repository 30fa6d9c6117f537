package require json

set supply 0.63
set pins $::env(IR_TOP_PINS)
set out $::env(IR_TOP_OUT)
set started [clock seconds]
file mkdir $out

# INPUTS
# A missing, unreadable or empty input, or a figure that can't be parsed,
# stops the check with a failure.
proc stop {text} {
  puts "FAIL ir_top/input $text"
  puts "IR TOP CHECK FAILED"
  exit 1
}
proc number {value what} {
  if {![string is double -strict $value] || $value < 0} {
    stop "$what cannot be parsed: '$value'"
  }
  return $value
}
proc slurp {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}
foreach key {IR_TOP_DB IR_TOP_POWER IR_TOP_SLICE_REPORT IR_TOP_BUMPS IR_TOP_LIMITS IR_TOP_LAYER_RC} {
  set file [expr {[info exists ::env($key)] ? $::env($key) : ""}]
  if {$file eq "" || ![file isfile $file]} {
    stop "$key '$file' is missing"
  }
  if {![file readable $file]} {
    stop "$file is unreadable"
  }
  if {[file size $file] == 0} {
    stop "$file is empty"
  }
}
if {$pins ni {cut whole}} {
  stop "IR_TOP_PINS must be cut or whole, not '$pins'"
}
set piece_um [number $::env(IR_TOP_PIECE_UM) "piece length IR_TOP_PIECE_UM"]
if {$piece_um == 0} {
  stop "piece length IR_TOP_PIECE_UM is zero"
}

# LIMIT AND MACRO POWER
set limits [slurp $::env(IR_TOP_LIMITS)]
if {![regexp -line {^\s*ir_drop_pct\s*=\s*(\S+)} $limits -> limit_pct]} {
  stop "$::env(IR_TOP_LIMITS) has no ir_drop_pct"
}
set limit_pct [number $limit_pct "ir_drop_pct"]
set macro_mw {}
if {[regexp -line {^\s*macro_mw\s*=\s*\{(.*)\}} $limits -> table]} {
  foreach entry [split $table ,] {
    if {![regexp {^\s*(\w+)\s*=\s*(\S+)\s*$} $entry -> macro value]} {
      stop "macro_mw entry '$entry' cannot be parsed"
    }
    dict set macro_mw $macro [number $value "macro_mw of $macro"]
  }
}

# SLICE POWER
if {[catch {json::json2dict [slurp $::env(IR_TOP_SLICE_REPORT)]} report]} {
  stop "$::env(IR_TOP_SLICE_REPORT) cannot be parsed"
}
if {![dict exists $report figures power_mw]} {
  stop "$::env(IR_TOP_SLICE_REPORT) has no power_mw figure"
}
set slice_mw [number [dict get $report figures power_mw] "slice power_mw"]
if {$slice_mw == 0} {
  stop "slice power_mw is zero"
}

# DATABASE
# Without Liberty the command units are ohms and metres, which would leave
# M8 and M9 with almost no resistance. The flow reads layer_rc.tcl in the
# Liberty's units, so those are set first.
read_db $::env(IR_TOP_DB)
set_cmd_units -resistance kOhm -capacitance fF -distance um -time ps
source $::env(IR_TOP_LAYER_RC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m9 [$tech findLayer M9]

# TOP PINS
# The solver joins every box of a pin at one node, which ties the M9 straps
# of a rail together at their centres. Each box is kept as a wire and the
# pins are removed, so only the bump points feed the grid.
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    stop "no $rail net in $::env(IR_TOP_DB)"
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
}

# SLICE PINS
# odb can't remove a box from a master pin, so the pieces are added over the
# whole rectangle. An odd count puts the middle piece's terminal on the whole
# rectangle's, which then adds no point of its own.
set master [[ord::get_db] findMaster phb_slice]
if {$master eq "NULL"} {
  stop "no phb_slice master in $::env(IR_TOP_DB)"
}
set pieces 0
set straps 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr straps
      if {$pins eq "whole"} {
        continue
      }
      set horizontal [expr {[$box getDX] >= [$box getDY]}]
      set length [expr {$horizontal ? [$box getDX] : [$box getDY]}]
      set count [expr {int(ceil($length / ($piece_um * $dbu)))}]
      if {$count % 2 == 0} {
        incr count
      }
      for {set index 0} {$index < $count} {incr index} {
        set start [expr {$length * $index / $count}]
        set end [expr {$length * ($index + 1) / $count}]
        if {$horizontal} {
          odb::dbBox_create $mpin [$box getTechLayer] [expr {[$box xMin] + $start}] [$box yMin] \
            [expr {[$box xMin] + $end}] [$box yMax]
        } else {
          odb::dbBox_create $mpin [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $start}] \
            [$box xMax] [expr {[$box yMin] + $end}]
        }
        incr pieces
      }
    }
  }
}
if {$straps == 0} {
  stop "phb_slice has no supply pin rectangles"
}
if {$pins eq "cut"} {
  puts [format "phb_slice supply pins: %d rectangles cut into %d pieces of at most %.2f um" $straps $pieces $piece_um]
} else {
  puts "phb_slice supply pins: $straps rectangles left whole"
}

# INSTANCE POWER
# The sign-off run gives each slice no power of its own, so the slice's own
# run supplies it. Each macro listed in macro_mw gets that figure added.
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set handle [open $::env(IR_TOP_POWER)]
set header [split [gets $handle] \t]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
  stop "$::env(IR_TOP_POWER) has no instance and total_w columns"
}
set row 1
set top_watts 0.0
set slices {}
while {[gets $handle line] >= 0} {
  incr row
  set fields [split $line \t]
  set name [lindex $fields $name_column]
  if {![dict exists $instances $name]} {
    stop "$::env(IR_TOP_POWER):$row names $name, which is not in the database"
  }
  set inst [dict get $instances $name]
  set cell [[$inst getMaster] getName]
  set watts [number [lindex $fields $power_column] "$::env(IR_TOP_POWER):$row total_w"]
  if {$cell eq "phb_slice"} {
    lappend slices $name
    set watts [expr {$slice_mw / 1000.0}]
  } else {
    if {[dict exists $macro_mw $cell]} {
      set watts [expr {$watts + [dict get $macro_mw $cell] / 1000.0}]
    }
    set top_watts [expr {$top_watts + $watts}]
  }
  if {$watts > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  }
}
close $handle
if {$row == 1} {
  stop "$::env(IR_TOP_POWER) has no instances"
}
if {[llength $slices] != 4} {
  stop "$::env(IR_TOP_POWER) has [llength $slices] phb_slice instances, not 4"
}
puts [format "power: %d instances, %.2f mW at the top, %.2f mW in each of %d slices" \
  [expr {$row - 1}] [expr {$top_watts * 1000}] $slice_mw [llength $slices]]

# BUMPS
# Points outside the rail's M9 wires would feed the nearest node silently,
# so each must lie on one.
set rail ""
set row 0
set points [dict create VDD {} VSS {}]
foreach line [split [slurp $::env(IR_TOP_BUMPS)] \n] {
  incr row
  if {[regexp {^\s*(VDD|VSS)\s*=\s*\[} $line -> rail]} {
    continue
  }
  if {$rail eq "" || [regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {[regexp {^\s*\]} $line]} {
    set rail ""
    continue
  }
  if {![regexp {^\s*\[\s*"(\w+)"\s*,\s*(\S+)\s*,\s*(\S+)\s*\]\s*,?\s*$} $line -> layer x y]} {
    stop "$::env(IR_TOP_BUMPS):$row cannot be parsed"
  }
  if {$layer ne "M9"} {
    stop "$::env(IR_TOP_BUMPS):$row is on $layer, not M9"
  }
  dict lappend points $rail [list [number $x "$::env(IR_TOP_BUMPS):$row x"] [number $y "$::env(IR_TOP_BUMPS):$row y"]]
}
foreach rail {VDD VSS} {
  if {[llength [dict get $points $rail]] == 0} {
    stop "$::env(IR_TOP_BUMPS) has no $rail points"
  }
  set wires {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach point [dict get $points $rail] {
    lassign $point x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set on_wire 0
    foreach wire $wires {
      lassign $wire x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set on_wire 1
        break
      }
    }
    if {!$on_wire} {
      stop "$rail bump point ([join $point {, }]) is on no $rail M9 wire"
    }
  }
}

puts [format "bumps: %d VDD and %d VSS points on M9" [llength [dict get $points VDD]] [llength [dict get $points VSS]]]

# SOLVE
# Each point is a source of size zero, which the solver ties to the nearest
# M9 node of the rail.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set failures 0
foreach rail {VDD VSS} {
  set rail_start [clock seconds]
  set volts [expr {$rail eq "VDD" ? $supply : 0}]
  set handle [open $out/$rail.vsrc w]
  foreach point [dict get $points $rail] {
    puts $handle "[join $point ,],0,$volts"
  }
  close $handle
  analyze_power_grid -net $rail -vsrc $out/$rail.vsrc -voltage_file $out/$rail.voltage.csv

  # WORST NODES
  set worst {-1 {}}
  set worst_top {-1 {}}
  set handle [open $out/$rail.voltage.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name - - x y voltage
    set drop [expr {$rail eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop [list $name $x $y]]
    }
    if {[string map {\\ {}} $name] ni $slices && $drop > [lindex $worst_top 0]} {
      set worst_top [list $drop [list $name $x $y]]
    }
  }
  close $handle
  if {[lindex $worst 0] < 0} {
    stop "$out/$rail.voltage.csv holds no nodes"
  }

  set ok [expr {100.0 * [lindex $worst 0] / $supply <= $limit_pct}]
  if {!$ok} {
    incr failures
  }
  foreach {label entry} [list worst $worst "top cells" $worst_top] {
    lassign $entry drop place
    lassign $place name x y
    puts [format "%-4s ir_top/%s %-9s %.2f mV, %.3f%% at (%.3f, %.3f) on %s, pins %s, limit %.1f%%" \
      [expr {$label ne "worst" ? "" : $ok ? "ok" : "FAIL"}] $rail $label [expr {$drop * 1000}] \
      [expr {100.0 * $drop / $supply}] $x $y $name $pins $limit_pct]
  }
  puts [format "FIGURE ir_top_%s_%s_drop_mv %.2f" $rail $pins [expr {[lindex $worst 0] * 1000}]]
  puts [format "FIGURE ir_top_%s_%s_top_cells_drop_mv %.2f" $rail $pins [expr {[lindex $worst_top 0] * 1000}]]
  puts "     ir_top/$rail solved in [expr {[clock seconds] - $rail_start}] s"
}

puts "     ir_top run time [expr {[clock seconds] - $started}] s"
puts [expr {$failures ? "IR TOP CHECK FAILED: $failures rails" : "IR TOP CHECK PASSED"}]
exit [expr {$failures > 0}]
