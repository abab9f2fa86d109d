# ============================================================================
# detail_place.tcl  Legal placement and placement reports
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_stage 8_repair_timing
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Repair cells in the channels
# ----------------------------------------------------------------------------

# Cells that repair left over a memory, its halo or its channel, with the
# floorplan's 20 um halo
join_channel_regions 20.0

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Repair buffers on long nets can sit over a memory, and the nearest free row
# is then further than the default search
detailed_placement -max_displacement {800 400}
optimize_mirroring

# ----------------------------------------------------------------------------
# Repair on the legal placement
# ----------------------------------------------------------------------------

# Legalization moves the repair cells that landed on memories into the
# channels and stretches their nets (0.38 ns of setup lost, slews up to
# 2.4 ns at the code memories' inputs). Slew and capacitance are repaired
# again, gates are resized without new buffers, and the result is legalized
# in place.
estimate_parasitics -placement
repair_design
join_channel_regions 20.0
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -repair_tns 100
unset_case_analysis [get_ports scan_en]
detailed_placement -max_displacement {800 400}
check_placement -verbose

# Every endpoint constrained, every register clocked, no loop and no bad
# generated clock. Scan data and enable pins stay open until the chains are
# stitched after placement, so only they may show as unconstrained here.
with_output_to_variable setup_report {
  check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks
}
set setup_faults {}
foreach line [split $setup_report "\n"] {
  if {[string trim $line] eq "" || [regexp {unconstrained endpoints\.$} $line]} {
    continue
  }
  if {[regexp {^\s+\S+/SC[DE]$} $line]} {
    continue
  }
  lappend setup_faults $line
}
if {[llength $setup_faults]} {
  puts [join $setup_faults "\n"]
  error "detail_place: check_setup found [llength $setup_faults] faults"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 9_detail_place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
file mkdir $build_dir/reports
set report $build_dir/reports/9_detail_place

# The start and end of the worst paths, one line each
proc path_table {file paths} {
  set out [open $file w]
  puts $out [format "%-9s %-60s %s" slack startpoint endpoint]
  foreach path $paths {
    puts $out [format "%-9.3f %-60s %s" [sta::time_sta_ui [$path slack]] \
      [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
  }
  close $out
}

set summary [open $report.summary.txt w]

# Standard cells and memories over the core, as placed
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts $summary [format "cells            %8d" $cells]
puts $summary [format "cell area        %8.0f um2" $cell_area]
puts $summary [format "utilization      %8.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "setup wns slow   %8.3f ns" [sta::worst_slack -corner slow -max]]
puts $summary [format "setup tns slow   %8.3f ns" [sta::total_negative_slack -corner slow -max]]
puts $summary [format "hold  wns fast   %8.3f ns" [sta::worst_slack -corner fast -min]]
puts $summary [format "hold  tns fast   %8.3f ns" [sta::total_negative_slack -corner fast -min]]

# Read paths of each memory, from its data outputs
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outputs [get_pins -quiet [$inst getName]/*DOUT*]
  set paths [find_timing_paths -through $outputs -path_delay max -corner slow -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts $summary [format "read  %-26s %8.3f ns  to %s" [$inst getName] \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  } else {
    puts $summary [format "read  %-26s no constrained path" [$inst getName]]
  }
}
close $summary

set worst [find_timing_paths -path_delay max -corner slow -sort_by_slack \
  -group_path_count 10 -endpoint_path_count 1]
path_table $report.worst_paths.txt [lrange $worst 0 9]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $report.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
