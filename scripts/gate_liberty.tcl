# Liberty with mended clock gates

# Read a Liberty file, one that holds clock gates from a mended copy. The kit's ICG cells condition
# their CLK to GCLK fall arc on ENA or SE, and OpenSTA drops the unconditional arc, the only rising
# one, once that condition holds. With test_mode (scan shift) or an enable (MBIST) held at 1 by case
# analysis, every register behind a gate would lose its clock and its checks, so the condition is
# taken off, as sign-off's own copy of the Liberty does.
proc read_gate_mended_liberty {lib tag} {
  set channel [open $lib rb]
  if {[string match *.gz $lib]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  set gates [regexp -all {clock_gating_integrated_cell} $text]
  if {$gates == 0} {
    read_liberty $lib
    return
  }
  set mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$mended != $gates} {
    puts "$tag: FAIL $lib has $gates clock gates but $mended fall arcs to mend"
    exit 1
  }
  set channel [file tempfile copy]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
  file delete $copy
  puts "$tag: mended $mended clock gate fall arcs of [file tail $lib]"
}
