# Writes the slice's LEF abstract with every obstruction over the whole
# macro. The bloated obstructions of write_abstract_lef follow the wires'
# extent, which differs by up to 0.6 um between the placed and the routed
# slice, and the top is floorplanned with the placed one.
proc write_block_lef { path } {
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
  set obstructions [regsub -all {RECT +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ ;} \
    [string range $text $start $end] "RECT 0 0 $width $height ;"]
  set file [open $path w]
  puts -nonewline $file "[string range $text 0 [expr { $start - 1 }]]$obstructions[string range $text [expr { $end + 1 }] end]"
  close $file
}
