# ============================================================================
# picture.tcl  Outlines of the placed layout for its picture
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/9_detail_place.odb
set block [ord::get_db_block]

# One line per box: kind and corners in microns
set out [open $build_dir/9_detail_place.boxes w]

proc box_line {out kind box} {
  puts $out [format "%s %.2f %.2f %.2f %.2f" $kind \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

box_line $out die  [$block getDieArea]
box_line $out core [$block getCoreArea]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind memory
  } elseif {[$master isPad]} {
    set kind pad
  } elseif {[$inst getGroup] ne "NULL"} {
    set kind region_cell
  } elseif {[string match *df* [$master getName]]} {
    set kind flop
  } else {
    set kind cell
  }
  box_line $out $kind [$inst getBBox]
}

foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    box_line $out region $box
  }
}

foreach blockage [$block getBlockages] {
  box_line $out [expr {[$blockage isSoft] ? "soft_blockage" : "blockage"}] [$blockage getBBox]
}

close $out
