# Writes the slice's LEF abstract with one obstruction on every occupied
# layer, over the whole macro but a strip along its outer edge (the edge
# opposite its pins). The bloated obstructions of write_abstract_lef follow
# the wires' extent, which differs by up to 0.6 um between the placed and the
# routed slice, and the top is floorplanned with the placed one. Without the
# strip the top's global routing had nowhere to step sideways on the wires
# that cross a slice from a north or south pin, and overflowed (2,246 on M6
# and M7); with 1 um free it routed without overflow.
proc write_block_lef { path { strip 1.0 } } {
  write_abstract_lef -bloat_occupied_layers $path
  set file [open $path]
  set text [read $file]
  close $file
  if { ![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height] } {
    error "No SIZE in $path."
  }
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if { $start < 0 || $end < 0 } {
    error "No OBS section in $path."
  }
  set top [format %.3f [expr { $height - $strip }]]
  set obstructions [string range $text $start $end]
  foreach { rect y_max } [regexp -all -inline {RECT +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +([-0-9.]+) ;} $obstructions] {
    if { $y_max > $top } {
      error "An obstruction of $path reaches y = $y_max um, into the free strip above $top um."
    }
  }
  set obstructions [regsub -all {RECT +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ ;} $obstructions "RECT 0 0 $width $top ;"]
  set file [open $path w]
  puts -nonewline $file "[string range $text 0 [expr { $start - 1 }]]$obstructions[string range $text [expr { $end + 1 }] end]"
  close $file
}
