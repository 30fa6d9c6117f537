# The worst setup and hold slack of the paths from each interface's inputs
# and to its outputs, as the flat netlist times them from the port budgets.
# A port held constant in the mode starts or ends no path, and an interface
# with no path in this mode is reported as such and not judged.
set interfaces {
  in_*   {in_*}
  out_*  {out_*}
  vd_*   {vd_*}
  reg_*  {reg_* rst_reg_n}
  scan   {scan_* test_mode}
  bist   {mbist_*}
  reset  {rst_core_n}
}
foreach {interface patterns} $interfaces {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    error "No ports match $patterns."
  }
  # The reserved verdict bits reach no pin, so they are counted apart.
  set inputs {}
  set outputs {}
  set unconnected 0
  foreach port $ports {
    if {![llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]]} {
      incr unconnected
    } elseif {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set line [format "     interface %-6s %3d ports, %2d unconnected" $interface [expr {[llength $ports] - $unconnected}] $unconnected]
  foreach {check side} {setup max hold min} {
    # Each path end is read before the next search, which frees it.
    set worst ""
    foreach {option group role} [list -from $inputs startpoint -to $outputs endpoint] {
      if {![llength $group]} {
        continue
      }
      foreach path_end [find_timing_paths $option $group -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$slack eq "" || abs($slack) > 1e20} {
          continue
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path_end $role]]]
        }
      }
    }
    if {$worst eq ""} {
      append line [format "  %s %8s   %-16s" $check none ""]
      continue
    }
    lassign $worst slack port
    append line [format "  %s %8.1f ps %-16s" $check $slack $port]
    say [format "FIGURE flat_%s_%s_%s_%s_wns_ps %.1f" $mode $corner [string trimright $interface _*] $check $slack]
    if {$slack < 0} {
      verdict 0 $check/$interface/$mode/$corner [format "%.1f ps at %s" $slack $port]
    }
  }
  say $line
}
