# ============================================================================
# global_place_post.tcl : steps after global placement
# ============================================================================

# Scan chains stitched in placement order, then the port buffers moved to
# their pins ahead of the resizer and detailed placement
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
place_port_buffers
