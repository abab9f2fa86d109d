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
# Memory clock taps
# ----------------------------------------------------------------------------

# Each memory clock pin joins the nearest leaf net of its own clock that has
# room under the fanout limit, so that it is clocked with the flops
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

foreach entry $memory_pins {
  lassign $entry iterm root
  set pin_box [$iterm getBBox]
  set best NULL
  set best_distance 0
  foreach net [leaf_nets $root] {
    if {[llength [$net getITerms]] > 8} continue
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
    error "cts: no leaf of [$root getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [um $best_distance]]
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival once the tree exists
set ::clock_tree_built 1
read_sdc $repo_dir/constraints/func.sdc
set_propagated_clock [all_clocks]

detailed_placement -max_displacement {800 400}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch balancing
# ----------------------------------------------------------------------------

# Two rounds at the slow corner, each on the legalized result of the last
source [file join [file dirname [info script]] clock_balance.tcl]
for {set round 0} {$round < 2} {incr round} {
  if {![balance_clock_branches clk slow]} break
  detailed_placement -max_displacement {800 400}
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Repair on the tree
# ----------------------------------------------------------------------------

if {$::env(DONT_BUFFER_PORTS)} {
  foreach port [get_ports *] {
    set_dont_touch [get_nets [get_full_name $port]]
  }
}

repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100

# Memory input hold is about 1 ns at the slow corner and goes to delay cells
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 20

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
