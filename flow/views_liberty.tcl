# ============================================================================
# views_liberty.tcl : corner libraries with the sequential copies
# ============================================================================

# Each kit SEQ library in the corner lists is read from its copy, made by
# seq_lib.tcl, in the folder that UOQ_SEQ_LIBS names
foreach corner $::env(CORNERS) {
  set key "[string toupper $corner]_LIB_FILES"
  set copies 0
  set files {}
  foreach file $::env($key) {
    set name [file tail [regsub {\.gz$} $file ""]]
    if {[string match asap7sc7p5t_SEQ_* $name]} {
      set file [file join $::env(UOQ_SEQ_LIBS) $name]
      if {![file readable $file]} {
        error "no sequential Liberty copy $file"
      }
      incr copies
    }
    lappend files $file
  }
  if {$copies == 0} {
    error "$key holds no SEQ library"
  }
  set ::env($key) $files
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
