# ============================================================================
# unit_picture.tcl  Boxes of the routed die by unit
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/14_final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Units named in the netlist
# ----------------------------------------------------------------------------

# Registers, clock gates and tie cells keep their hierarchical names. Every
# other core cell starts without a unit.
set cells {}
set unit_of {}
set named 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_SPACER"} continue
  set index [llength $cells]
  lappend cells $inst
  if {[regexp {^u_core\.u_([A-Za-z0-9_]+)\.} [$inst getName] -> unit]} {
    lappend unit_of $unit
    incr named
  } else {
    lappend unit_of ""
  }
  set index_of([$inst getName]) $index
}
puts "unit_picture: $named of [llength $cells] core cells named by unit"

# ----------------------------------------------------------------------------
# Units spread along the nets
# ----------------------------------------------------------------------------

# Synthesis flattened the core, so the gates, buffers and diodes between
# the registers are anonymous. Each one takes the unit of its nearest named
# cell through the signal nets, by majority among equally near ones. Nets
# of more than 12 pins (core_test_mode and a few wide fanouts) are left
# out, because they join cells of several units.
set members {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 12} continue
  set indices {}
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    if {[info exists index_of($name)]} {
      lappend indices $index_of($name)
    }
  }
  if {[llength $indices] > 1} {
    lappend members $indices
  }
}

set round 0
while 1 {
  array unset votes
  foreach indices $members {
    set units {}
    set open {}
    foreach index $indices {
      set unit [lindex $unit_of $index]
      if {$unit eq ""} {
        lappend open $index
      } else {
        lappend units $unit
      }
    }
    if {$units eq "" || $open eq ""} continue
    foreach index $open {
      lappend votes($index) {*}$units
    }
  }
  if {[array size votes] == 0} break

  foreach index [array names votes] {
    array unset tally
    set best ""
    set best_count 0
    foreach unit [lsort $votes($index)] {
      if {[incr tally($unit)] > $best_count} {
        set best $unit
        set best_count $tally($unit)
      }
    }
    lset unit_of $index $best
  }
  incr round
  puts "unit_picture: round $round gives [array size votes] cells a unit"
}

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------

# One line per box: kind, unit (or -) and corners in microns
set out [open $build_dir/14_final.unit_boxes w]

proc box_line {out kind unit box} {
  puts $out [format "%s %s %.2f %.2f %.2f %.2f" $kind $unit \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

box_line $out die  - [$block getDieArea]
box_line $out core - [$block getCoreArea]

set missing 0
foreach inst $cells unit $unit_of {
  if {$unit eq ""} {
    set unit -
    incr missing
  }
  box_line $out cell $unit [$inst getBBox]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isBlock]} {
    regexp {^u_core\.u_([A-Za-z0-9_]+)\.} [$inst getName] -> unit
    box_line $out memory $unit [$inst getBBox]
  } elseif {$type eq "COVER"} {
    box_line $out bond - [$inst getBBox]
  } elseif {$type eq "PAD_SPACER"} {
    box_line $out pad_filler - [$inst getBBox]
  } elseif {[$master isPad]} {
    box_line $out pad - [$inst getBBox]
  }
}

close $out
puts "unit_picture: $missing core cells without a unit"
