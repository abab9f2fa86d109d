# ============================================================================
# pdn.tcl  Core ring, straps and memory grids
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_stage 5_scan

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}        -power
add_global_connection -net VSS   -pin_pattern {^VSS$}        -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS   -pin_pattern {^VSS!$}
add_global_connection -net VDD   -pin_pattern {^vdd$}
add_global_connection -net VSS   -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$}      -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE

# TopMetal2 lines wider than 5 um need 5 um of space where they run side by
# side for over 50 um (TM2.bR), and the ring pair is both
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths {10.0 10.0} -spacings {5.0 5.0} -core_offsets {4.5 4.5} \
  -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins -extend_to_core_ring

# Metal5 carries no strap over the standard cells. It runs along the rails,
# and pdngen could not drop the rails' vias to TopMetal1 beside such a strap
# (PDN-0179), so Metal5 is used over the memories only.

add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2  -spacing 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0  -spacing 4.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Memory grids
# ----------------------------------------------------------------------------

# Metal5 stripes cross each memory's upright Metal4 pins (VDD!, VDDARRAY!,
# VSS!) and join the TopMetal1 straps above
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memory_grid -macro -cells [lsort -unique $memory_masters] \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memory_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Cells are not placed yet, so only the grid and the memories are checked
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage 6_pdn
