# ============================================================================
# load.tcl  Views, corners and stage databases
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir    $::env(BUILD_DIR)
set repo_dir     [file dirname [file dirname [file normalize [info script]]]]

set_thread_count $::env(NUM_CORES)

# The functional constraints leave scan_en free for the flow's repairs
set ::scan_enable_free 1

proc read_views {} {
  global platform_dir
  define_corners slow fast
  foreach lib [concat $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(ADDITIONAL_SLOW_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(ADDITIONAL_FAST_LIBS)] {
    read_liberty -corner fast $lib
  }
}

proc read_stage {name} {
  global platform_dir build_dir repo_dir
  read_views
  if {$name eq "1_synth"} {
    read_db $build_dir/orfs/results/ihp-sg13g2/kinneret_chip/base/1_synth.odb
  } else {
    read_db $build_dir/$name.odb
  }
  read_sdc $repo_dir/constraints/func.sdc
  source $platform_dir/setRC.tcl
  set_flow_dont_use

  # Repairs aim well under the kit's 2.5 ns slew limit, because a cell left
  # at 2.2 ns on a long wire took 1.8 ns of a memory address path at slow
  set_max_transition 0.8 [current_design]
}

# Cells kept out of sizing and repair, as the platform lists them, plus the
# pads, which only the netlist may place
proc set_flow_dont_use {} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
  set_dont_use [get_lib_cells */sg13g2_IOPad*]
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# A core cell over a memory, its halo or its pin channel joins the channel's
# region. The resizer ignores regions and halos, and the legalizer would push
# such a cell out sideways, up to 660 um, because the fenced channel blocks
# the short way. The cell starts inside the channel, since one that only
# overlapped its edge could not be placed (DPL-0017).
proc join_channel_regions {halo} {
  set block [ord::get_db_block]
  set halo  [dbu $halo]
  foreach region [$block getRegions] {
    set channel [lindex [$region getBoundaries] 0]
    set memory  [[$block findInst u_core.[$region getName].u_macro] getBBox]
    set areas [list \
      [list [$channel xMin] [$channel yMin] [$channel xMax] [$channel yMax]] \
      [list [expr {[$memory xMin] - $halo}] [expr {[$memory yMin] - $halo}] \
            [expr {[$memory xMax] + $halo}] [expr {[$memory yMax] + $halo}]]]
    set group [$block findGroup g_[$region getName]]
    set count 0
    foreach cell [$block getInsts] {
      if {![[$cell getMaster] isCore] || [$cell getGroup] ne "NULL"} continue
      set box [$cell getBBox]
      foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          $group addInst $cell
          lassign [$cell getLocation] x y
          set x [expr {min(max($x, [$channel xMin]), [$channel xMax] - [$box getDX])}]
          set y [expr {min(max($y, [$channel yMin]), [$channel yMax] - [$box getDY])}]
          $cell setLocation $x $y
          incr count
          break
        }
      }
    }
    puts [format "regions: %d cells join region %s" $count [$region getName]]
  }
}

# A clock buffer whose registers all sit in one channel region joins that
# region, and starts inside it nearest its registers. Left out, the tree's
# leaf buffers over a channel were legalized out of it, up to 490 um from
# their registers, and their clock pins saw 263 ps of slew at typical.
proc join_clock_regions {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] ne "CLOCK" && ![regexp {^(clknet|memory_clock)} [$net getName]]} continue
    set group NULL
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      set load [$iterm getInst]
      if {$group eq "NULL"} {
        set group [$load getGroup]
      }
      if {[$load getGroup] ne $group || $group eq "NULL"} {
        set group NULL
        break
      }
      lassign [$load getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
    if {$group eq "NULL" || $loads == 0} continue
    set channel [lindex [[$group getRegion] getBoundaries] 0]
    set box [$inst getBBox]
    set x [expr {min(max($sum_x / $loads, [$channel xMin]), [$channel xMax] - [$box getDX])}]
    set y [expr {min(max($sum_y / $loads, [$channel yMin]), [$channel yMax] - [$box getDY])}]
    $group addInst $inst
    $inst setLocation $x $y
    incr count
  }
  puts "regions: $count clock buffers join the region of their registers"
}

# An input pad drives its core net alone, and the resizer does not buffer
# a pad's output. A pad with a wide fanout (test_mode, scan_en) gets a
# buffer at the core edge beside it, and repair builds the tree from there.
proc buffer_pad_outputs {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach pad [$block getInsts] {
    if {![[$pad getMaster] isPad]} continue
    set output [$pad findITerm p2c]
    set input  [$pad findITerm pad]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[llength [$net getITerms]] <= 9 || [[$input getNet] getName] in $clock_ports} continue
    set box [$pad getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -location [list [um $x] [um $y]] \
      -buffer_name [$pad getName]_output_buffer
    puts "buffer_pad_outputs: [$pad getName] drives [expr {[llength [$net getITerms]] - 1}] pins through a buffer"
  }
}

# Pads drive the ports, so the nets between pads and ports keep their
# drivers. Supply ports are left free, because a dont_touch supply net
# stops the resizer from removing any buffer (ODB-0372).
proc hold_port_nets {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      $net setDoNotTouch 0
    }
  }
  if {!$::env(DONT_BUFFER_PORTS)} return
  foreach port [get_ports *] {
    set net [sta::sta_to_db_net [get_nets [get_full_name $port]]]
    if {[$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
    }
  }
}

# repair_timing can string dozens of rebuffer cells in a row on one path,
# all at one spot, and legalization then spreads them out (40 buf_1 cost
# 4.5 ns on a path into the accumulators). Such chains go, and a second
# pass repairs without new buffers. remove_buffers with no names would
# strip every buffer, the clock tree too.
#
# Setup is repaired as sign-off times it, with scan_en held low. Left free,
# its paths into the clock gates' test enables read -1.31 ns and took the
# repair, while sign-off times them only at the shift clock.
#
# With routed 1 no buffer is removed, since the incremental global route on
# a routed database stops where a removed buffer's two nets are joined
# (GRT-0703).
proc repair_setup {{routed 0}} {
  set_case_analysis 0 [get_ports scan_en]
  if {$routed} {
    repair_timing -setup -skip_pin_swap -skip_buffer_removal -repair_tns 100
    unset_case_analysis [get_ports scan_en]
    return
  }
  repair_timing -setup -skip_pin_swap -repair_tns 100

  # Links from a rebuffer to a rebuffer that is its only load
  set block [ord::get_db_block]
  array set next {}
  array set has_previous {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] != 2} continue
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && [string match rebuffer* [$load getName]]} {
        set next([$inst getName]) [$load getName]
        set has_previous([$load getName]) 1
      }
    }
  }

  # Chains of four and more
  set chained {}
  foreach head [array names next] {
    if {[info exists has_previous($head)]} continue
    set chain [list $head]
    while {[info exists next([lindex $chain end])]} {
      lappend chain $next([lindex $chain end])
    }
    if {[llength $chain] >= 4} {
      lappend chained {*}$chain
    }
  }
  puts "repair_setup: [llength $chained] rebuffer cells in chains of four or more removed"
  if {[llength $chained]} {
    remove_buffers {*}$chained
    repair_timing -setup -skip_pin_swap -skip_buffering -repair_tns 100
  }
  unset_case_analysis [get_ports scan_en]
}

# The slow corner reads the capacitance 12% high and the fast one 12% low,
# about the spread between the nominal and the extreme extraction rules
proc extract_corners {name} {
  global platform_dir build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  set input [open $build_dir/$name.spef]
  set text [read $input]
  close $input
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regexp {\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $text line value unit]} {
      error "extract_corners: no C_UNIT in $name.spef"
    }
    set output [open $build_dir/$name.$corner.spef w]
    puts -nonewline $output [string map [list $line "*C_UNIT [expr {$value * $scale}] $unit"] $text]
    close $output
    read_spef -corner $corner $build_dir/$name.$corner.spef
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The channel fences guide placement only. Once the cells are placed they
# go, because a diode that repair_antennas puts beside a fenced memory
# channel finds no legal site and stops the repair (DPL-0036).
proc drop_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

# Diodes left unplaced by a failed legalization inside repair_antennas
proc remove_unplaced_diodes {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && ![$inst isPlaced]} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  puts "remove_unplaced_diodes: $count diodes removed"
}

# Supply rules of the pad ring and the core, for every stage that adds
# cells. The supply nets are dont_touch from placement on, and global_connect
# silently skips such a net, which left 277,401 filler cells and the late
# cells off the supplies. They are released for the connection only.
proc connect_supplies {} {
  set block [ord::get_db_block]
  set supplies {}
  foreach name {VDD VSS IOVDD IOVSS} {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend supplies $net
    }
  }
  add_global_connection -net VDD   -pin_pattern {^VDD$}        -power
  add_global_connection -net VSS   -pin_pattern {^VSS$}        -ground
  add_global_connection -net VDD   -pin_pattern {^VDD!$}
  add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS   -pin_pattern {^VSS!$}
  add_global_connection -net VDD   -pin_pattern {^vdd$}
  add_global_connection -net VSS   -pin_pattern {^vss$}
  add_global_connection -net IOVDD -pin_pattern {^iovdd$}      -power
  add_global_connection -net IOVSS -pin_pattern {^iovss$}      -ground
  global_connect
  foreach net $supplies {
    $net setDoNotTouch 1
  }
}
