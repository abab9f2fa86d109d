# ============================================================================
# macros.tcl  Memory placement, halos, channels and placement regions
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_stage 3_pads

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# ----------------------------------------------------------------------------
# Memories by query
# ----------------------------------------------------------------------------

proc memory {name} {
  global block
  set inst [$block findInst u_core.$name.u_macro]
  if {$inst eq "NULL"} {
    error "macros: no memory u_core.$name.u_macro"
  }
  return $inst
}

set halo           20.0
set pin_channel    80.0
set shared_channel 100.0
set gap            41.0

# Every memory has all its pins on the bottom edge (R0), or the top (MX)
# place_macro snaps the origin to the track grid, which can push a memory
# past the right or top core edge. It is then moved back by whole track
# pitches (0.48 across, 0.42 up), which keeps its pins on the tracks.
proc place_memory {name x y orient} {
  global core_x1 core_y1
  set inst [memory $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  set over_x [expr {[um [$box xMax]] - $core_x1}]
  set over_y [expr {[um [$box yMax]] - $core_y1}]
  set shift_x [expr {$over_x > 0.0 ? ceil($over_x / 0.48 - 1e-6) * 0.48 : 0.0}]
  set shift_y [expr {$over_y > 0.0 ? ceil($over_y / 0.42 - 1e-6) * 0.42 : 0.0}]
  if {$shift_x > 0.0 || $shift_y > 0.0} {
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$origin_x - [dbu $shift_x]}] [expr {$origin_y - [dbu $shift_y]}]
    $inst setPlacementStatus LOCKED
  }
}

proc width  {name} { return [um [[[memory $name] getMaster] getWidth]] }
proc height {name} { return [um [[[memory $name] getMaster] getHeight]] }

# ----------------------------------------------------------------------------
# Code memories, 2 x 2 at the upper left
# ----------------------------------------------------------------------------

# Each pair of a code bank faces its own pin channel below it, and both
# channels open to the right toward the correlator
set code_width  [width u_code0]
set code_height [height u_code0]
set code_x0 $core_x0
set code_x1 [expr {$core_x0 + $code_width + $gap}]
set code_row0_y [expr {$core_y1 - $code_height}]
set code_row1_y [expr {$code_row0_y - $pin_channel - $code_height}]

place_memory u_code0 $code_x0 $code_row0_y R0
place_memory u_code1 $code_x1 $code_row0_y R0
place_memory u_code2 $code_x0 $code_row1_y R0
place_memory u_code3 $code_x1 $code_row1_y R0

set code_right  [expr {$code_x1 + $code_width}]
set code_bottom [expr {$code_row1_y - $pin_channel}]

# ----------------------------------------------------------------------------
# State memories, a column at the right edge
# ----------------------------------------------------------------------------

# u_state0 and u_state1 face one shared channel, and u_state2 faces its own
# channel below it
set state_width  [width u_state0]
set state_height [height u_state0]
set state_x [expr {$core_x1 - $state_width}]
set state0_y [expr {$core_y1 - $state_height}]
set state1_y [expr {$state0_y - $shared_channel - $state_height}]
set state2_y [expr {$state1_y - $gap - $state_height}]

place_memory u_state0 $state_x $state0_y R0
place_memory u_state1 $state_x $state1_y MX
place_memory u_state2 $state_x $state2_y R0

set state_bottom [expr {$state2_y - $pin_channel}]

# ----------------------------------------------------------------------------
# Dump memory, lower right beside the SPI pads
# ----------------------------------------------------------------------------

set dump_x [expr {$core_x1 - [width u_dump]}]
set dump_y $core_y0
place_memory u_dump $dump_x $dump_y MX
set dump_top [expr {$dump_y + [height u_dump]}]

if {$code_right + $gap > $state_x || $dump_top + $pin_channel > $state_bottom} {
  error "macros: the core is too small for the memory arrangement"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Halos and blockages
# ----------------------------------------------------------------------------

proc clip_box {x0 y0 x1 y1} {
  global core_x0 core_y0 core_x1 core_y1
  return [list [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] \
               [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
}

proc blockage {box soft} {
  global block
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  if {$soft} {
    $blockage setSoft
  }
}

# Hard keep-out of one halo around every memory
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  blockage [clip_box [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
                     [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]] 0
}

# Soft blockages over the gaps that no pin faces, so that only repair
# buffers land there: between the code columns, between the code block and
# the state column, and between u_state1 and u_state2
blockage [list [expr {$code_x0 + $code_width}] $code_row1_y $code_x1 $core_y1] 1
blockage [list $code_right $code_bottom $state_x $core_y1] 1
blockage [list $state_x [expr {$state1_y - $gap}] $core_x1 $state1_y] 1

# ----------------------------------------------------------------------------
# Read register regions in the pin channels
# ----------------------------------------------------------------------------

# Each memory gets a region in its pin channel for its read registers and
# input drivers. The global placer mishandles regions here (GPL-0302, the
# region's free area comes out negative), so the regions are left empty and
# their cells join them before detailed placement.
proc channel_region {name box} {
  global block
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

set channel0_y0 [expr {$code_row0_y - $pin_channel + $halo}]
set channel0_y1 [expr {$code_row0_y - $halo}]
set channel1_y0 [expr {$code_row1_y - $pin_channel}]
set channel1_y1 [expr {$code_row1_y - $halo}]
channel_region u_code0 [list $code_x0 $channel0_y0 [expr {$code_x0 + $code_width}] $channel0_y1]
channel_region u_code1 [list $code_x1 $channel0_y0 $code_right $channel0_y1]
channel_region u_code2 [list $code_x0 $channel1_y0 [expr {$code_x0 + $code_width}] $channel1_y1]
channel_region u_code3 [list $code_x1 $channel1_y0 $code_right $channel1_y1]

# The shared channel is split between its two memories
set shared_middle [expr {$state1_y + $state_height + $shared_channel / 2}]
channel_region u_state0 [list $state_x $shared_middle $core_x1 [expr {$state0_y - $halo}]]
channel_region u_state1 [list $state_x [expr {$state1_y + $state_height + $halo}] $core_x1 $shared_middle]
channel_region u_state2 [list $state_x $state_bottom $core_x1 [expr {$state2_y - $halo}]]
channel_region u_dump   [list $dump_x [expr {$dump_top + $halo}] $core_x1 [expr {$dump_top + $pin_channel}]]

# ----------------------------------------------------------------------------
# Correlator guide
# ----------------------------------------------------------------------------

# The correlator, adder trees and accumulators belong between the code block
# and the state column, above the dump memory's channel and clear of the
# sample capture beside the front-end pads. The box is kept on the block and
# checked after global placement, because a placement region is a fence to
# both placers here.
set guide [list [expr {$core_x0 + 0.25 * ($core_x1 - $core_x0)}] \
                [expr {$dump_top + $pin_channel + $halo}] \
                [expr {$state_x - $halo}] $code_bottom]
odb::dbStringProperty_create $block correlator_guide [lmap value $guide {dbu $value}]

puts [format "macros: code block right %.1f bottom %.1f, state column left %.1f bottom %.1f" \
  [expr {$code_right - $core_x0}] [expr {$code_bottom - $core_y0}] \
  [expr {$state_x - $core_x0}] [expr {$state_bottom - $core_y0}]]
puts [format "macros: correlator guide %.1f %.1f %.1f %.1f" {*}$guide]

# Rows under the memories and their halos are cut
cut_rows -halo_width_x $halo -halo_width_y $halo

write_stage 4_macros
