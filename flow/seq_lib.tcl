# ============================================================================
# seq_lib.tcl : kit sequential Liberty copy for the views
# ============================================================================

# The kit's clock gates (ICG*) put a when condition, (ENA) + (!ENA * SE), on
# their falling-only CLK to GCLK arc. Where case analysis makes it true, as
# scan_en does on every gate in shift, OpenSTA disables the unconditioned arc
# beside it, so no rising edge reaches the gated registers. This copy drops
# that condition from that arc alone, as sign-off reads the kit, and changes
# nothing else.

lassign $argv source target
set input [open $source r]
if {[string match *.gz $source]} {
  zlib push gunzip $input
}
set text [read $input]
close $input

set kept    {}
set groups  {}
set gates   0
set dropped 0
foreach line [split $text \n] {
  set opens  [regexp -all {\{} $line]
  set closes [regexp -all {\}} $line]

  if {[regexp {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $line] &&
      [llength $groups] == 4 &&
      [string match {cell ICG*} [lindex $groups 1]] &&
      [lindex $groups 2] eq "pin GCLK" &&
      [lindex $groups 3] eq "timing CLK"} {
    incr dropped
    continue
  }
  lappend kept $line

  # Group path: library, cell, pin and timing with its related pin
  if {[regexp {^\s*related_pin : "(\S+)";} $line - related] &&
      [lindex $groups end] eq "timing"} {
    lset groups end "timing $related"
  }
  if {$opens && [regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line - group name]} {
    lappend groups [string trim "$group $name"]
    if {$group eq "cell" && [string match ICG* $name]} {
      incr gates
    }
  } elseif {$opens} {
    lappend groups other
  }
  for {set index 0} {$index < $closes} {incr index} {
    set groups [lrange $groups 0 end-1]
  }
}
if {$groups ne {}} {
  puts stderr "Unbalanced braces in $source"
  exit 1
}

# One CLK to GCLK arc with the condition in each clock gate
if {$gates == 0 || $dropped != $gates} {
  puts stderr "$source: $dropped conditions dropped for $gates clock gates"
  exit 1
}

set output [open $target.tmp w]
puts -nonewline $output [join $kept \n]
close $output
file rename -force $target.tmp $target
