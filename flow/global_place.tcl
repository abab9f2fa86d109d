# ============================================================================
# global_place.tcl  Global placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_stage 6_pdn

set block [ord::get_db_block]

# The channel regions are blocked while the placer runs, so that other logic
# stays out of the pin channels. Their own cells land at the edge and are
# moved in before legalization.
set channel_blockages {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend channel_blockages \
    [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Timing-driven mode stays off, since it fails with scan flops on IHP
global_placement -density $::env(PLACE_DENSITY)

foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# ----------------------------------------------------------------------------
# Correlator guide
# ----------------------------------------------------------------------------

# The placer's regions are hard and fail here (GPL-0302, GPL-0305), and
# pulling the registers into the box left them up to 700 um from their
# logic, so the guide is checked here and not enforced
set guide [odb::dbStringProperty_find $block correlator_guide]
lassign [$guide getValue] guide_x0 guide_y0 guide_x1 guide_y1
set members 0
set inside  0
foreach pattern $::env(CORRELATOR_CELLS) {
  foreach inst [get_cells -quiet $pattern] {
    set cell [sta::sta_to_db_inst $inst]
    if {![string match *df* [[$cell getMaster] getName]]} continue
    incr members
    lassign [$cell getLocation] x y
    if {$x >= $guide_x0 && $x <= $guide_x1 && $y >= $guide_y0 && $y <= $guide_y1} {
      incr inside
    }
  }
}
if {$members == 0} {
  error "global_place: no correlator register matches $::env(CORRELATOR_CELLS)"
}
puts [format "global_place: %d of %d correlator registers (%.0f%%) inside the guide" \
  $inside $members [expr {100.0 * $inside / $members}]]

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_stage 7_global_place
