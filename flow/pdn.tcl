# ============================================================================
# pdn.tcl : power grid from the rails to the bump straps
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M1 and M2 rails, M5 straps as the stock grid, M6 and M7 straps at the
# widest width in the layers' width table, and M8 and M9 straps under the
# bumps. The block's supply pins are the M9 straps. With the stock M6 and
# M7 and 1.6 um top straps every 25 um, VSS dropped 10.1% far east of its
# nearest bump, because the bump at (175, 25) falls on the keep-out.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 5.4 -offset 2.0

# Each M8 and M9 pair is centred on a bump row or column, VDD below or west
# of the centre line and VSS above or east of it. An offset here is the
# centre of the first VDD strap that fits inside the core.
set top_spacing [expr {2 * $::strap_offset - $::strap_width}]
set first [expr {$::bump_offset - $::strap_offset}]
set x_offset [expr {$first - $::core_llx - $::strap_pitch \
                      * floor(($first - $::strap_width / 2.0 - $::core_llx) / $::strap_pitch)}]
set y_offset [expr {$first - $::core_lly - $::strap_pitch \
                      * floor(($first - $::strap_width / 2.0 - $::core_lly) / $::strap_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $::strap_width -spacing $top_spacing \
  -pitch $::strap_pitch -offset $y_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $::strap_width -spacing $top_spacing \
  -pitch $::strap_pitch -offset $x_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants 45 nm between V6 cuts and 57 nm between V8 cuts, so
# those arrays get an explicit cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 stripes, joined by the M5 straps above
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
  -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
