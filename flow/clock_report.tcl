# ============================================================================
# clock_report.tcl  Insertion, skew and hold-buffer share of a stage
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
set stage $::env(CLOCK_STAGE)
read_stage $stage
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $repo_dir/constraints/func.sdc
set_propagated_clock [all_clocks]

# Routed stages are extracted, earlier ones estimated
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_corners $stage.clock
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Core clock sinks
# ----------------------------------------------------------------------------

# Flops of clk and the memories' clock pins, with the latency of the rising
# edge midway between early and late at each corner
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  lappend sinks $pin
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    set pin [get_pins -quiet [$inst getName]/$name]
    if {[llength $pin]} {
      lappend sinks [lindex $pin 0]
    }
  }
}

# Arrivals are searched before the paths are read
sta::worst_slack_cmd max
array set latency {}
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk]} continue
  set memory [expr {[[[$pin instance] cell] name] ne "" && [string match RM_IHPSG13* [[[$pin instance] cell] name]]}]
  set name [sta::get_full_name $pin]
  dict for {corner time} [dict get $times clk] {
    lappend latency($corner) [list [sta::time_sta_ui $time] $memory $name]
  }
}

set misses {}
set out [open $build_dir/reports/$stage.clock.txt w]
puts $out [format "%-6s %6s %8s %8s %8s %8s %12s  %s" corner sinks min mean max skew memory_lead latest]
foreach corner [lsort [array names latency]] {
  set values [lsort -real -index 0 $latency($corner)]
  set sum 0.0
  set flop_sum 0.0
  set flop_count 0
  set memory_times {}
  foreach entry $values {
    lassign $entry time memory
    set sum [expr {$sum + $time}]
    if {$memory} {
      lappend memory_times $time
    } else {
      set flop_sum [expr {$flop_sum + $time}]
      incr flop_count
    }
  }
  set min  [lindex $values 0 0]
  set max  [lindex $values end 0]
  set mean [expr {$sum / [llength $values]}]
  set flop_mean [expr {$flop_sum / max(1, $flop_count)}]

  # Lead of the memories over the flops' mean, the earliest memory first
  set lead [expr {[llength $memory_times] ? $flop_mean - [tcl::mathfunc::min {*}$memory_times] : 0.0}]
  puts $out [format "%-6s %6d %8.3f %8.3f %8.3f %8.3f %12.3f  %s" $corner [llength $values] \
    $min $mean $max [expr {$max - $min}] $lead [lindex $values end 2]]

  # Targets of the specification's clock tree
  if {$max > 3.5} {
    lappend misses "$corner insertion $max ns over 3.5 ns"
  }
  if {$max - $min > 0.6} {
    lappend misses [format "%s skew %.3f ns over 0.6 ns" $corner [expr {$max - $min}]]
  }
  if {$lead < 0.0 || $lead > 0.2} {
    lappend misses [format "%s memory lead %.3f ns outside 0 to 0.2 ns" $corner $lead]
  }
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# The resizer names its hold buffers hold*, and the share is of all
# standard-cell area without fill
set hold_area 0.0
set cell_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match sg13g2_fill* [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts $out [format "hold buffers %d, %.0f of %.0f um2 (%.2f %%)" $hold_count $hold_area $cell_area $hold_share]
if {$hold_share >= 8.0} {
  lappend misses [format "hold buffers %.2f %% of cell area, 8 %% allowed" $hold_share]
}

# ----------------------------------------------------------------------------
# Slack at each corner
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  puts $out [format "%-5s setup wns %8.3f tns %10.3f  hold wns %8.3f tns %10.3f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $out
puts [read [open $build_dir/reports/$stage.clock.txt]]

foreach miss $misses {
  puts "clock_report: FAIL $miss"
}
if {[llength $misses]} {
  error "clock_report: [llength $misses] clock targets missed"
}
puts "clock_report: PASS"
