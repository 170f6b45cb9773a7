# ============================================================================
# ci_checks.tcl : constraints, macros and supplies after global placement
# ============================================================================

# Run by ORFS's run target. Every failure is counted, and any count above
# zero, or a step that cannot run, ends with exit status 1.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set failures 0
proc fail {message} {
  utl::warn FLW 950 "FAIL $message"
  incr ::failures
}

set database $::env(RESULTS_DIR)/3_3_place_gp.odb
if {![file exists $database]} {
  utl::error FLW 951 "No database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints: every object the SDC names exists
# ----------------------------------------------------------------------------

utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
  if {[regexp {^\[(WARNING|ERROR) STA-} $line]} {
    fail "SDC: $line"
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints: every endpoint is timed
# ----------------------------------------------------------------------------

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  fail "check_setup reports unconstrained or unclocked logic"
}

# ----------------------------------------------------------------------------
# Macros: placed by the floorplan, legal orientation, inside the core,
# on the grid and clear of each other and of the keep-out
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
if {$keepout eq ""} {
  fail "no keep-out placement blockage"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {$keepout ne "" && [$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] &&
      [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
    fail "macro $name overlaps the keep-out"
  }
}
if {[llength $macros] != 14} {
  fail "[llength $macros] macros, the design has 14"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] &&
        [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies: every supply pin on its net, and each net's grid connected
# ----------------------------------------------------------------------------

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr loose
      if {$loose <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if {$loose > 10} {
  fail "[expr {$loose - 10}] more supply pins off their nets"
}

# Cells are not legal yet, so only the grid and the fixed instances count
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "CI PLACE FAIL: $failures failures"
  exit 1
}
puts "CI PLACE PASS"
