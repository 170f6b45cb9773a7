# ============================================================================
# macro_lib.tcl : macro Liberty copy without power groups
# ============================================================================

# The kit's fakeregfile Liberty carries placeholder clock-pin energy and
# leakage. Sign-off adds the specification's 1.5 mW per macro on top, so the
# flow times and analyses the macro with this copy, whose timing is unchanged.

lassign $argv source target
set input [open $source r]
set text [read $input]
close $input

set kept {}
set depth 0
set skip_from -1
foreach line [split $text \n] {
  set opens  [regexp -all {\{} $line]
  set closes [regexp -all {\}} $line]
  if {$skip_from < 0 && [regexp {^\s*(internal_power|leakage_power)\s*\(} $line]} {
    set skip_from $depth
  }
  set drop [expr {$skip_from >= 0 || [regexp {^\s*cell_leakage_power\s*:} $line]}]
  set depth [expr {$depth + $opens - $closes}]
  if {!$drop} {
    lappend kept $line
  }
  if {$skip_from >= 0 && $depth <= $skip_from} {
    set skip_from -1
  }
}
if {$depth != 0} {
  puts stderr "Unbalanced braces in $source"
  exit 1
}

set output [open $target.tmp w]
puts -nonewline $output [join $kept \n]
close $output
file rename -force $target.tmp $target
