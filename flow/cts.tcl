# ============================================================================
# cts.tcl  Clock trees, memory clock taps and post-tree repair
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_stage 10_scan_chains
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Memory clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder gives memories a macro tree of their own, which clocked
# them apart from the flops. Their clock pins leave the net here and join a
# leaf of the register tree afterwards.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend memory_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Falling-edge clock inverters
# ----------------------------------------------------------------------------

# Synthesis gives each falling-edge register group an inv_1 on its clock,
# placed with the data logic, away from its registers. The falling SPI
# registers then arrived 1.7 ns after the rising ones. The inverter is sized
# up and moved to the centre of its registers, where its own tree starts.
foreach inst [$block getInsts] {
  if {![string match sg13g2_inv* [[$inst getMaster] getName]]} continue
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set registers 0
  foreach iterm [$out getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr registers
    }
  }
  if {$registers == 0} continue
  $inst swapMaster [[ord::get_db] findMaster sg13g2_inv_8]
  $inst setLocation [expr {$sum_x / $registers}] [expr {$sum_y / $registers}]
  puts [format "cts: clock inverter %s on %s sized up and moved to the centre of its %d registers" \
    [$inst getName] [$out getName] $registers]
}
detailed_placement -max_displacement {800 400}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# The kit's fanout limit of 8 binds the clock nets too. Level balancing
# keeps the branches behind the clock gates as deep as the ungated ones,
# which otherwise arrived 1.4 ns earlier.
clock_tree_synthesis \
  -sink_clustering_enable \
  -balance_levels \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -apply_ndr root_only \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Wide tree nets
# ----------------------------------------------------------------------------

# The small front-end trees came out with a root buffer driving 16 leaf
# buffers, twice the kit's fanout limit. Such a net's loads are split by
# position among new buffers of the driver's size, one level for all.
proc split_wide_clock_net {net} {
  global block
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set count [expr {([llength $loads] + 7) / 8}]
  set loads [lsort -integer -index 2 $loads]
  set master [[$driver getInst] getMaster]
  set size [expr {([llength $loads] + $count - 1) / $count}]
  for {set part 0} {$part < $count} {incr part} {
    set group [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set name [$net getName]_split_$part
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $branch
      }
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
  puts "cts: [$net getName] split among $count buffers"
}

foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  if {[llength [$net getITerms]] > 9} {
    split_wide_clock_net $net
  }
}

# ----------------------------------------------------------------------------
# Memory clock taps
# ----------------------------------------------------------------------------

# Leaf nets of a tree, through its buffers
proc leaf_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf* [$master getName]]} {
        set out [[$iterm getInst] findITerm X]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend found $net
    }
  }
  return $found
}

proc net_driver_box {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getBBox]
    }
  }
  return NULL
}

# A memory's clock pins get a leaf buffer of their own, beside the pins and
# fed from the parent of the nearest leaf, so that they sit as deep in the
# tree as the flops. Hung on leaf nets directly, the pins were up to 133 um
# from the leaf driver, on top of its flops.
array set memory_buffer {}
foreach entry $memory_pins {
  lassign $entry iterm root
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  if {[info exists memory_buffer([$inst getName])]} {
    $iterm connect $memory_buffer([$inst getName])
    continue
  }
  set best NULL
  set best_distance 0
  foreach net [leaf_nets $root] {
    set box [net_driver_box $net]
    if {$box eq "NULL"} continue
    set distance [expr {abs([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2 +
                        abs([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "cts: no leaf of [$root getName] for [$inst getName]/[[$iterm getMTerm] getName]"
  }

  set leaf_driver NULL
  foreach other [$best getITerms] {
    if {[$other isOutputSignal]} {
      set leaf_driver [$other getInst]
    }
  }
  set parent [[$leaf_driver findITerm A] getNet]
  if {[llength [$parent getITerms]] > 8} {
    error "cts: parent [$parent getName] of [$best getName] has no room for [$inst getName]"
  }
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] memory_clock_buffer_[$inst getName]]
  set leaf   [odb::dbNet_create $block memory_clock_[$inst getName]]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $leaf
  $iterm connect $leaf
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set memory_buffer([$inst getName]) $leaf
  puts [format "cts: %s/%s on its own leaf from %s, %.0f um from the nearest leaf driver" \
    [$inst getName] [[$iterm getMTerm] getName] [$parent getName] [um $best_distance]]
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival once the tree exists
set ::clock_tree_built 1
read_sdc $repo_dir/constraints/func.sdc
set_propagated_clock [all_clocks]

join_clock_regions
join_channel_regions 20.0
detailed_placement -max_displacement {800 400}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch balancing
# ----------------------------------------------------------------------------

# Two rounds at the slow corner, each on the legalized result of the last
source [file join [file dirname [info script]] clock_balance.tcl]
for {set round 0} {$round < 2} {incr round} {
  if {![balance_clock_branches clk slow]} break
  join_clock_regions
  detailed_placement -max_displacement {800 400}
  estimate_parasitics -placement
}

# The falling SPI branch against the rising one, for the port skew
if {[balance_clock_branches spi_sclk slow]} {
  join_clock_regions
  detailed_placement -max_displacement {800 400}
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Repair on the tree
# ----------------------------------------------------------------------------

hold_port_nets

repair_design -slew_margin 20 -cap_margin 20
repair_setup

# Memory input hold is about 1 ns at the slow corner and goes to delay cells
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 20

join_clock_regions
join_channel_regions 20.0
detailed_placement -max_displacement {800 400}
check_placement -verbose

write_stage 11_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $build_dir/reports/11_cts
report_clock_latency -digits 3 > $report.latency.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $report.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $report.hold.rpt
