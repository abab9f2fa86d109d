# ============================================================================
# check_floorplan.tcl  Floorplan, pad ring and scan targets of the chip
# ============================================================================

set failures 0

proc fail {text} {
  global failures
  puts "fail  $text"
  incr failures
}

proc pass {text} {
  puts "pass  $text"
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The floorplan database gives the starting utilization, the placed one
# everything else, so the script runs once on each
read_db $::env(CHECK_DB)
if {$::env(CHECK_PART) eq "floorplan"} {


  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isCore]} {
      set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set utilization [expr {100.0 * $used / $core_area}]
  if {abs($utilization - 53.0) <= 0.5} {
    pass [format "starting utilization %.2f%% (53%% +- 0.5)" $utilization]
  } else {
    fail [format "starting utilization %.2f%%, the target is 53%%" $utilization]
  }
  if {abs([$core dx] - [$core dy]) <= [expr {round(3.78 * [$block getDbUnitsPerMicron])}]} {
    pass [format "core %.2f x %.2f um is square to one row" [um [$core dx]] [um [$core dy]]]
  } else {
    fail [format "core %.2f x %.2f um is not square" [um [$core dx]] [um [$core dy]]]
  }
  if {$failures} {
    puts "FLOORPLAN FAIL: $failures items"
    exit 1
  }
  puts "FLOORPLAN PASS"
  exit 0
}

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set cx0 [um [$core xMin]]
set cy0 [um [$core yMin]]
set cx1 [um [$core xMax]]
set cy1 [um [$core yMax]]
set cxm [expr {($cx0 + $cx1) / 2}]
set cym [expr {($cy0 + $cy1) / 2}]

# Memories by name, with position, orientation and the core edge they touch
set memories {}
foreach name {u_code0 u_code1 u_code2 u_code3 u_state0 u_state1 u_state2 u_dump} {
  set inst [$block findInst u_core.$name.u_macro]
  if {$inst eq "NULL"} {
    fail "memory $name is missing"
    continue
  }
  set box [$inst getBBox]
  dict set memories $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
                              [$inst getOrient] [$inst getPlacementStatus]]
}

foreach {name data} $memories {
  lassign $data x0 y0 x1 y1 orient status
  if {$orient ni {R0 MX}} {
    fail "$name is placed $orient, only R0 or MX are allowed"
  }
  if {$status ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ($status)"
  }
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
    fail "$name lies outside the core"
  }
  # Flush to within one placement site, which the macro grid may take up.
  # u_code3 is the inner corner of the 2 x 2 code block and touches no edge.
  set flush [expr {abs($x0 - $cx0) < 0.5 || abs($x1 - $cx1) < 0.5 || abs($y0 - $cy0) < 0.5 || abs($y1 - $cy1) < 0.5}]
  if {!$flush && $name ne "u_code3"} {
    fail "$name is not flush with a core edge"
  }
}
pass "memories checked for orientation, fixed status and core edges"

# Code memories, 2 x 2 at the upper left
proc box {name} {
  global memories
  return [lrange [dict get $memories $name] 0 3]
}
set left_ok 1
foreach name {u_code0 u_code1 u_code2 u_code3} {
  lassign [box $name] x0 y0 x1 y1
  if {$x1 > $cxm || $y0 < $cym} {
    set left_ok 0
  }
}
lassign [box u_code0] a0 b0
lassign [box u_code1] a1 b1
lassign [box u_code2] a2 b2
lassign [box u_code3] a3 b3
if {$left_ok && abs($b0 - $b1) < 0.5 && abs($b2 - $b3) < 0.5 && abs($a0 - $a2) < 0.5 && abs($a1 - $a3) < 0.5 && $b0 > $b2 && $a1 > $a0} {
  pass "code memories form a 2 x 2 block in the upper-left quarter"
} else {
  fail "code memories are not a 2 x 2 block in the upper-left quarter"
}

# State memories, one column at the right edge
set column_ok 1
foreach name {u_state0 u_state1 u_state2} {
  lassign [box $name] x0 y0 x1 y1
  if {abs($x1 - $cx1) > 0.5 || $y0 < $cy0 + 0.25 * ($cy1 - $cy0)} {
    set column_ok 0
  }
}
if {$column_ok} {
  pass "state memories form a column at the right core edge"
} else {
  fail "state memories are not a column at the right core edge"
}

# Dump memory at the lower right
lassign [box u_dump] x0 y0 x1 y1
if {abs($x1 - $cx1) < 0.5 && abs($y0 - $cy0) < 0.5} {
  pass "dump memory sits in the lower-right corner of the core"
} else {
  fail "dump memory is not in the lower-right corner of the core"
}

# Channels of at least 40 um between memories
set names [dict keys $memories]
set narrow 0
foreach first $names {
  foreach second $names {
    if {[string compare $first $second] >= 0} continue
    lassign [box $first] ax0 ay0 ax1 ay1
    lassign [box $second] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {max($gap_x, $gap_y) < 40.0} {
      fail [format "channel between %s and %s is %.1f um" $first $second [expr {max($gap_x, $gap_y)}]]
      incr narrow
    }
  }
}
if {!$narrow} {
  pass "every channel between memories is at least 40 um"
}

# Keep-out: no standard cell within the 20 um halo of a memory
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set cell [$inst getBBox]
  set x0 [um [$cell xMin]]
  set y0 [um [$cell yMin]]
  set x1 [um [$cell xMax]]
  set y1 [um [$cell yMax]]
  foreach {name data} $memories {
    lassign $data mx0 my0 mx1 my1
    if {$x1 > $mx0 - 20.0 && $x0 < $mx1 + 20.0 && $y1 > $my0 - 20.0 && $y0 < $my1 + 20.0} {
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no standard cell inside a memory halo of 20 um"
} else {
  fail "$intruders standard cells inside a memory halo of 20 um"
}

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

# Side of a pad from its position against the die, and its place along it
set dx [um [$die dx]]
set dy [um [$die dy]]
set pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} continue
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set distances [list [list left $x $y] [list right [expr {$dx - $x}] $y] \
                      [list bottom $y $x] [list top [expr {$dy - $y}] $x]]
  set nearest [lindex [lsort -real -index 1 $distances] 0]
  set name [regsub {^u_pad_([^.]+)\..*$} [$inst getName] {\1}]
  lappend pads [list $name [lindex $nearest 0] [lindex $nearest 2] $master]
}
if {[llength $pads] != 60} {
  fail "[llength $pads] pads, the package has 60"
} else {
  pass "60 pads"
}

# Signal pads of each side, as the pinout gives them
set sides {
  left   {clk fe0_clk fe0_i0 fe0_i1 fe0_q0 fe0_q1 fe1_clk fe1_i0 fe1_i1 fe1_q0 fe1_q1}
  right  {spi_sclk spi_csn spi_mosi spi_miso irq err tm_in tm_out}
  bottom {rst_n test_mode scan_en scan_in0 scan_in1 scan_in2 scan_in3}
  top    {scan_out0 scan_out1 scan_out2 scan_out3}
}
# Supply pads of each side: VDD, VSS, IOVDD, IOVSS
set supplies {
  left   {1 1 1 1}
  right  {2 2 2 1}
  bottom {2 2 2 2}
  top    {4 4 1 2}
}
foreach {side names} $sides {
  set on_side [lsort -real -index 2 [lsearch -all -inline -index 1 $pads $side]]
  set signal_names {}
  set counts {0 0 0 0}
  foreach pad $on_side {
    lassign $pad name - - master
    switch -- $master {
      sg13g2_IOPadVdd   { lset counts 0 [expr {[lindex $counts 0] + 1}] }
      sg13g2_IOPadVss   { lset counts 1 [expr {[lindex $counts 1] + 1}] }
      sg13g2_IOPadIOVdd { lset counts 2 [expr {[lindex $counts 2] + 1}] }
      sg13g2_IOPadIOVss { lset counts 3 [expr {[lindex $counts 3] + 1}] }
      default           { lappend signal_names $name }
    }
  }
  if {[lsort $signal_names] eq [lsort $names]} {
    pass "$side side holds its [llength $names] signal pads"
  } else {
    fail "$side side holds {$signal_names}, expected {$names}"
  }
  if {$counts eq [dict get $supplies $side]} {
    pass "$side side supply pads VDD, VSS, IOVDD, IOVSS = $counts"
  } else {
    fail "$side side supply pads $counts, expected [dict get $supplies $side]"
  }
  # clk lowest on the left, then the ten front-end pads upward
  if {$side eq "left"} {
    set lowest [lmap pad [lrange $on_side 0 10] {lindex $pad 0}]
    if {$lowest eq $names} {
      pass "clk and the front-end pads abut upward from the lower-left corner"
    } else {
      fail "lowest left pads are {$lowest}, expected {$names}"
    }
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
if {$plain == 0 && $scan > 0} {
  pass "all $scan flops are scan flops"
} else {
  fail "$plain plain flops left beside $scan scan flops"
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

# Metal1 carries the cell pins and rails, and signals route from Metal2 up
foreach {variable expected} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER TopMetal2 CORE_UTILIZATION 53} {
  if {![info exists ::env($variable)]} {
    fail "flow setting $variable is not set"
  } elseif {$::env($variable) ne $expected} {
    fail "flow setting $variable is $::env($variable), the target is $expected"
  } else {
    pass "flow setting $variable = $expected"
  }
}

if {$failures} {
  puts "FLOORPLAN FAIL: $failures items"
  exit 1
}
puts "FLOORPLAN PASS"
exit 0
