# ============================================================================
# pdn.tcl
# Core ring, straps, rails and macro grids
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db [stage_db scan]
design_settings

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The ring takes the pads' current on TopMetal1 and TopMetal2. The straps
# carry it over the whole core, macros included, down to the Metal1 rails.
#
# The rails stop at the core edge. Joined to the ring they took the supply
# pads' current into the core and ran at 1.5 times their current density
# limit next to the pads. The 10 um TopMetal2 straps keep the rest of that
# current off the rails, and the TopMetal1 pitch of 37.8 um bounds the rail
# current beside clusters of large clock buffers. The stacks from the rails
# up to TopMetal1 are two cuts wide, which leaves the vertical Metal2 and
# Metal4 tracks under the straps free and keeps every cut well under its
# limit.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 6.0 -spacings 2.0 \
  -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 37.8 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# Metal5 straps cross the macros' upright Metal4 supply pins. A 40 um pitch
# puts a VDD strap over the short VDD! pins at the pin edge of either
# orientation and over the VDDARRAY! pins above them.
define_pdn_grid -name macros -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width 4.0 -spacing 16.0 -pitch 40.0 -offset 6.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

write_db [stage_db pdn]
