# ============================================================================
# views_bad_lef.tcl : abstract faults that check-views must find
# ============================================================================

# tclsh views_bad_lef.tcl GOOD_LEF BAD_LEF
# Leaves out the pin fetch_valid and adds an M3 obstruction over the PLL
# keep-out at the south-east corner.

lassign $argv good bad
set source [open $good r]
set lines [split [read $source] \n]
close $source

set edited {}
set skipping 0
set dropped 0
set added 0
foreach line $lines {
  if {$line eq "  PIN fetch_valid"} {
    set skipping 1
    incr dropped
  }
  if {!$skipping} {
    lappend edited $line
  }
  if {$skipping && $line eq "  END fetch_valid"} {
    set skipping 0
  }
  if {$line eq "    LAYER M3 ;" && $dropped} {
    lappend edited "     RECT  180.0 5.0 190.0 10.0 ;"
    incr added
  }
}
if {$dropped != 1 || $added != 1} {
  error "$good: $dropped pins fetch_valid and $added M3 obstruction sections found, one of each expected"
}

set output [open $bad w]
puts -nonewline $output [join $edited \n]
close $output
