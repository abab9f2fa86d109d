# ============================================================================
# board_timing.tcl  Board timing figures at the pins, one corner
# ============================================================================

set repo_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$repo_dir/build/flow"}]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Inputs of the corner
# ----------------------------------------------------------------------------

set corner [setting BOARD_CORNER slow]
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {![dict exists $corner_names $corner]} {
  error "board_timing: BOARD_CORNER must be slow or fast, not '$corner'"
}
set corner_name [dict get $corner_names $corner]

set library_variable ADDITIONAL_[string toupper $corner]_LIBS
if {![info exists ::env($library_variable)]} {
  error "board_timing: $library_variable is not set (flow/config.mk exports it)"
}
set libraries [concat $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name.lib \
                      $::env($library_variable)]

set database   [setting BOARD_DB $build_dir/14_final.odb]
set parasitics [setting BOARD_PARASITICS $build_dir/signoff_full/parasitics]
set spef       $parasitics/$corner_name.spef
set sdc        $repo_dir/constraints/func.sdc

foreach file [concat $libraries [list $database $spef $sdc]] {
  if {![file readable $file]} {
    error "board_timing: missing input $file"
  }
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

foreach library $libraries {
  read_liberty $library
}
read_db $database
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

puts "board_timing: corner $corner_name"
puts "board_timing: database $database"
puts "board_timing: spef $spef"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# The figure is the requirement less the worst slack under func.sdc, whose
# port delays are the board requirements, so it includes the uncertainty and
# the derates of the constraints.
proc board_item {item clock side limit direction ports} {
  global corner
  set worst ""
  foreach port [get_ports $ports] {
    set name [get_full_name $port]
    if {$direction eq "in"} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 100]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 100]
    }
    set slack ""
    set far_end ""
    foreach end $ends {
      set end_clock [expr {$direction eq "in" ? [get_property $end endpoint_clock] : [get_property $end startpoint_clock]}]
      if {$end_clock eq "" || [get_name $end_clock] ne $clock} continue
      set end_slack [get_property $end slack]
      if {![string is double -strict $end_slack]} continue
      if {$slack eq "" || $end_slack < $slack} {
        set slack $end_slack
        set pin [expr {$direction eq "in" ? [get_property $end endpoint] : [get_property $end startpoint]}]
        set far_end [get_full_name $pin]
      }
    }
    if {$slack eq ""} {
      error "board_timing: no $side path between $name and $clock"
    }
    set figure [expr {$limit - $slack}]
    puts [format "board_port: %-5s %-11s %-12s %8.3f %8.3f %8.3f %s" \
      $corner $item $name $figure $limit $slack $far_end]
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list $name $slack]
    }
  }
  if {$worst eq ""} {
    error "board_timing: no port matches $ports"
  }
  lassign $worst name slack
  puts [format "board_item: %-5s %-11s %-12s %8.3f %8.3f %8.3f" \
    $corner $item $name [expr {$limit - $slack}] $limit $slack]

  # Output paths go to the log step by step, for the sheet's breakdown
  if {$direction eq "out"} {
    report_checks -to [get_ports $name] -path_delay $side -format full_clock_expanded \
      -fields {slew cap} -digits 3
  }
}

# Columns: corner, item, port, figure, requirement, margin (ns)
board_item fe0_setup   fe0_clk  max 10.0 in  {fe0_i[*] fe0_q[*]}
board_item fe0_hold    fe0_clk  min 2.0  in  {fe0_i[*] fe0_q[*]}
board_item fe1_setup   fe1_clk  max 10.0 in  {fe1_i[*] fe1_q[*]}
board_item fe1_hold    fe1_clk  min 2.0  in  {fe1_i[*] fe1_q[*]}
board_item spi_setup   spi_sclk max 10.0 in  {spi_mosi spi_csn}
board_item spi_hold    spi_sclk min 2.0  in  {spi_mosi spi_csn}
board_item miso_valid  spi_sclk max 15.0 out {spi_miso}
board_item tm_out      clk      max 12.0 out {tm_out}
board_item irq_err     clk      max 12.0 out {irq err}

# ----------------------------------------------------------------------------
# Board load of the budgeted outputs
# ----------------------------------------------------------------------------

foreach port [get_ports {spi_miso tm_out irq err}] {
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e12}]
  puts [format "board_load: %-5s %-12s %8.3f pF" $corner [get_full_name $port] $load]
}
