# ============================================================================
# repair_timing.tcl  Electrical and setup repair after global placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_stage 7_global_place
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Read register regions
# ----------------------------------------------------------------------------

# Registers that take a memory's read data, each with the centre of its
# memory pin, and cells that drive the memory's inputs
proc memory_cells {inst} {
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set read [string match *DOUT* [[$iterm getMTerm] getName]]
    set pin_x [[$iterm getBBox] xCenter]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![[$cell getMaster] isCore]} continue
      set flop [string match *df* [[$cell getMaster] getName]]
      if {$read && $flop && [$other isInputSignal]} {
        lappend cells [list $cell $pin_x]
      } elseif {!$read && [$other isOutputSignal]} {
        lappend cells [list $cell {}]
      }
    }
  }
  return $cells
}

# Each channel region of the floorplan is named after its memory. A read
# register starts right below or above its pin, because the read path leaves
# almost no time for wire. Input drivers, which global placement left at the
# channel's edge, start at the nearest point inside it.
foreach region [$block getRegions] {
  set inst  [$block findInst u_core.[$region getName].u_macro]
  set group [odb::dbGroup_create $region g_[$region getName]]
  set box   [lindex [$region getBoundaries] 0]
  set below [expr {[$box yMax] <= [[$inst getBBox] yMin]}]
  set count 0
  foreach entry [memory_cells $inst] {
    lassign $entry cell pin_x
    if {[$cell getGroup] ne "NULL"} continue
    $group addInst $cell
    set width  [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    lassign [$cell getLocation] x y
    if {$pin_x ne ""} {
      set x [expr {$pin_x - $width / 2}]
      set y [expr {$below ? [$box yMax] - $height : [$box yMin]}]
    }
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
    $cell setLocation $x $y
    incr count
  }
  puts [format "repair_timing: region %s holds %d cells" [$region getName] $count]
}

# ----------------------------------------------------------------------------
# Legal start
# ----------------------------------------------------------------------------

# Repair works on legal positions, because legalizing the global placement
# afterwards stretched the nets that repair had sized for (0.6 to 1.6 ns
# of setup lost).
# Cells that global placement left in a halo follow the same rule as repair
# cells, with the floorplan's 20 um halo.
join_channel_regions 20.0
detailed_placement -max_displacement {800 400}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

hold_port_nets
buffer_pad_outputs

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------

repair_design

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

repair_setup

report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_stage 8_repair_timing
