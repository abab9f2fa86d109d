# ============================================================================
# scan_chains.tcl  Scan chain stitching by placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_stage 9_detail_place
set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count 4
set core_tile   [dbu 220.0]
set row_band    [dbu 15.12]

# ----------------------------------------------------------------------------
# Clock branch of every scan flop
# ----------------------------------------------------------------------------

# Each flop's clock net is traced back to the pads through gates, buffers,
# inverters and both inputs of a clock mux. Flops on one net form a branch,
# and branches with other pads or the other edge are other domains.
proc clock_source {net} {
  global clock_sources
  set name [$net getName]
  if {[info exists clock_sources($name)]} {
    return $clock_sources($name)
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver $iterm
      break
    }
  }
  set result [list {} 0]
  if {$driver ne "NULL"} {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      regsub {^u_pad_} [lindex [split [$inst getName] .] 0] {} port
      set result [list [list $port] 0]
    } else {
      switch -glob $master {
        sg13g2_slgcp* - sg13g2_lgcp* { set inputs {CLK}   ; set invert 0 }
        sg13g2_inv*                  { set inputs {A}     ; set invert 1 }
        sg13g2_buf*                  { set inputs {A}     ; set invert 0 }
        sg13g2_mux2*                 { set inputs {A0 A1} ; set invert 0 }
        default { error "scan_chains: clock net $name is driven by $master" }
      }
      set ports {}
      set edge 0
      foreach input $inputs {
        lassign [clock_source [[$inst findITerm $input] getNet]] above above_edge
        set ports [concat $ports $above]
        set edge  [expr {$above_edge ^ $invert}]
      }
      set result [list [lsort -unique $ports] $edge]
    }
  }
  set clock_sources($name) $result
  return $result
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

# A first stage is always followed by its own second stage, so that no chain
# ends on it and nothing but a flop follows it
array set second_stage {}
array set follows_first {}
foreach inst $flops {
  if {![string match *stage1_q* [$inst getName]]} continue
  # The second stage can take the name of the module's output
  set other [$block findInst [string map {stage1_q stage2_q} [$inst getName]]]
  if {$other eq "NULL"} {
    set other [$block findInst [string map {stage1_q q} [$inst getName]]]
  }
  if {$other eq "NULL"} {
    error "scan_chains: no second stage after [$inst getName]"
  }
  set second_stage([$inst getName]) $other
  set follows_first([$other getName]) 1
}

# ----------------------------------------------------------------------------
# Units of the order
# ----------------------------------------------------------------------------

# A gated branch is one unit. The ungated core branch spans the die, so it
# is cut into tiles of 220 um, each a unit.
set core [$block getCoreArea]
array set units {}
foreach inst $flops {
  if {[info exists follows_first([$inst getName])]} continue
  set net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set key [$net getName]
  if {[llength [$net getITerms]] > 1000} {
    append key /[expr {($x - [$core xMin]) / $core_tile}]/[expr {($y - [$core yMin]) / $core_tile}]
  }
  lappend units($key) $inst
}

# A branch on the inverted clock leads a branch of its own domain at the
# head of the first chain. The chain then changes edge only within one
# domain, where the half cycle between edges needs no latch, and only from
# falling to rising. A falling flop after a rising one takes the same bit
# half a cycle later, so the chain loses a position (2,158 cycles for
# 2,159 flops).
array set inserted {}
foreach key [array names units] {
  set net [[[lindex $units($key) 0] findITerm CLK] getNet]
  lassign [clock_source $net] ports edge
  if {!$edge} continue
  set host ""
  foreach other [array names units] {
    set other_net [[[lindex $units($other) 0] findITerm CLK] getNet]
    lassign [clock_source $other_net] other_ports other_edge
    if {$other_ports eq $ports && !$other_edge &&
        ($host eq "" || [llength $units($other)] > [llength $units($host)])} {
      set host $other
    }
  }
  if {$host eq ""} {
    error "scan_chains: no branch of [join $ports /] takes the inverted branch $key"
  }
  lappend inserted($host) $key
}
foreach host [array names inserted] {
  foreach key $inserted($host) {
    set guests($key) 1
  }
}

# Units go in columns by centroid, left to right, each column bottom to top,
# so that every chain climbs from its scan input at the bottom to its output
# at the top
set unit_list {}
foreach key [array names units] {
  if {[info exists guests($key)]} continue
  set sum_x 0
  set sum_y 0
  foreach inst $units($key) {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $units($key)]
  if {[info exists inserted($key)]} {
    foreach guest $inserted($key) {
      incr count [llength $units($guest)]
    }
  }
  lappend unit_list [list $key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

set total [llength $flops]
set column_size [expr {double($total) / $chain_count}]
set placed 0
set columns {}
foreach unit [lsort -integer -index 1 $unit_list] {
  set column [expr {min($chain_count - 1, int(($placed + [lindex $unit 3] / 2.0) / $column_size))}]
  lappend columns [concat $unit $column]
  incr placed [lindex $unit 3]
}

# Flops inside a unit run in bands of four rows, alternating in direction
proc band_order {insts} {
  global row_band
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $row_band}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $entry 2}]
}

if {[array size inserted] > 1} {
  error "scan_chains: falling-edge flops in [array size inserted] domains, and only one can lead"
}
set head {}
set sequence {}
foreach unit [lsort -integer -index 4 [lsort -integer -index 2 $columns]] {
  set key   [lindex $unit 0]
  set order [band_order $units($key)]
  if {[info exists inserted($key)]} {
    set guests_order {}
    foreach guest $inserted($key) {
      set guests_order [concat $guests_order [band_order $units($guest)]]
    }
    set order [concat $guests_order $order]
  }
  set expanded {}
  foreach inst $order {
    lappend expanded $inst
    if {[info exists second_stage([$inst getName])]} {
      lappend expanded $second_stage([$inst getName])
    }
  }
  if {[info exists inserted($key)]} {
    set head $expanded
  } else {
    set sequence [concat $sequence $expanded]
  }
}
set sequence [concat $head $sequence]
if {[llength $sequence] != $total} {
  error "scan_chains: ordered [llength $sequence] of $total flops"
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

proc pad_net {name pin} {
  global block
  set inst [$block findInst u_pad_$name.u_cell]
  if {$inst eq "NULL"} {
    error "scan_chains: no pad u_pad_$name"
  }
  return [$inst findITerm $pin]
}

# A pad already buffered at placement feeds its loads through the buffer
proc past_pad_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[string match *_output_buffer [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  return $net
}

set scan_enable [past_pad_buffer [[pad_net scan_en p2c] getNet]]
set test_mode   [past_pad_buffer [[pad_net test_mode p2c] getNet]]
set gate_master [$db findMaster sg13g2_and2_1]

# scan_out is tied low in the RTL, so each output pad's tie cell goes. The
# supply nets are dont_touch and must let go of it.
proc free_output {iterm} {
  global block
  set net [$iterm getNet]
  $iterm disconnect
  if {$net eq "NULL"} return
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      set supplies {}
      foreach pin [$inst getITerms] {
        set supply [$pin getNet]
        if {$supply ne "NULL" && [$supply isDoNotTouch]} {
          $supply setDoNotTouch 0
          lappend supplies $supply
        }
      }
      odb::dbInst_destroy $inst
      foreach supply $supplies {
        $supply setDoNotTouch 1
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Lockup latches
# ----------------------------------------------------------------------------

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]
set latch_count  0
set domain_count 0

# The latch opens while the launching branch is low, so the capturing flop
# sees the data half a cycle late. It is named for the kind of step, since
# the functional constraints cut the paths through domain lockups. It sits
# beside the flop that it feeds, because a latch beside the launching flop
# drove the whole span of the step alone (460 fF at the slow corner).
proc lockup {from_inst to_inst kind} {
  global block latch_master tie_master latch_count
  set name scan_${kind}_lockup_$latch_count
  set latch [odb::dbInst_create $block $latch_master $name]
  set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
  set high  [odb::dbNet_create $block ${name}_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect [[$from_inst findITerm Q] getNet]
  [$latch findITerm GATE_N] connect [[$from_inst findITerm CLK] getNet]
  lassign [$to_inst getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  incr latch_count
  return $out
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Equal chains, each cut moved on past a first stage
set cuts {0}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set cut [expr {round($chain * double($total) / $chain_count)}]
  while {[string match *stage1_q* [[lindex $sequence [expr {$cut - 1}]] getName]]} {
    incr cut
  }
  lappend cuts $cut
}
lappend cuts $total

file mkdir $build_dir/reports
set report [open $build_dir/reports/10_scan_chains.txt w]
puts $report [format "%-6s %6s %8s %8s  %-50s %s" chain flops branch domain first last]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $sequence [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]

  set previous NULL
  set net [[pad_net scan_in$chain p2c] getNet]
  set branches 0
  set domains  0
  foreach inst $members {
    [$inst findITerm SCE] connect $scan_enable
    if {$previous ne "NULL"} {
      set net [[$previous findITerm Q] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$previous getName]_scan]
        [$previous findITerm Q] connect $net
      }
      set from_clock [[$previous findITerm CLK] getNet]
      set to_clock   [[$inst findITerm CLK] getNet]
      if {$from_clock ne $to_clock} {
        lassign [clock_source $from_clock] from_ports from_edge
        lassign [clock_source $to_clock]   to_ports   to_edge
        # Between edges of one domain the path already has half a cycle,
        # and a latch there would race the capturing edge
        if {$from_ports ne $to_ports} {
          if {$from_edge != $to_edge} {
            error "scan_chains: [$previous getName] to [$inst getName] changes domain and edge"
          }
          set net [lockup $previous $inst domain]
          incr domains
        } elseif {$from_edge == $to_edge} {
          set net [lockup $previous $inst branch]
          incr branches
        }
      }
    }
    [$inst findITerm SCD] connect $net
    set previous $inst
  }

  set out [pad_net scan_out$chain c2p]
  free_output $out
  set net [[$previous findITerm Q] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$previous getName]_scan]
    [$previous findITerm Q] connect $net
  }

  # The chain's end would toggle the output in functional mode, where the
  # RTL holds scan_out low, so it passes only in test_mode
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block scan_out_gate_${chain}_x]
  [$gate findITerm X] connect $gated
  $out connect $gated
  lassign [$previous getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  puts $report [format "%-6d %6d %8d %8d  %-50s %s" $chain [llength $members] $branches $domains \
    [[lindex $members 0] getName] [$previous getName]]
  incr domain_count $domains
}
close $report

puts [format "scan_chains: %d flops in %d chains, %d lockup latches (%d between domains)" \
  $total $chain_count $latch_count $domain_count]

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

connect_supplies

# Scan enable and the chain ends cross the die
buffer_pad_outputs
estimate_parasitics -placement
repair_design

join_channel_regions 20.0
detailed_placement -max_displacement {800 400}
check_placement -verbose

write_stage 10_scan_chains
