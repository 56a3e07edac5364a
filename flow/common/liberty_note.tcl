# The register file has a typical view only, which the flow reads at every corner. A view written
# from a layout that holds it states that in its library comment, so that nobody takes the timing
# through the register file for characterized data.
proc note_register_file_estimate { path } {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set note "Timing through fakeregfile_128x64 is an estimate: the kit gives the register file a typical\
view only, and every corner of this model uses it."
  if { [regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$note\";" text] != 1 } {
    utl::error FLW 970 "No library comment to hold the register file note in $path."
  }
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}
