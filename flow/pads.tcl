# ============================================================================
# pads.tcl  Pad ring, corners, I/O fillers and bond pads
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_stage 2_floorplan

# ----------------------------------------------------------------------------
# Supply connections of the ring
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ----------------------------------------------------------------------------
# I/O rows
# ----------------------------------------------------------------------------

# Rows start after the seal ring offset (70) and the bond pad (70)
set pad_length 180.0
set pad_width  80.0
set io_offset  140.0

make_fake_io_site -name IOLibSite  -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

set die      [[ord::get_db_block] getDieArea]
set die_side [um [$die xMax]]
set row_start [expr {$io_offset + $pad_length}]
set row_end   [expr {$die_side - $io_offset - $pad_length}]

# ----------------------------------------------------------------------------
# Pad order on each side
# ----------------------------------------------------------------------------

# Left and right run bottom to top, bottom and top run left to right
set left_abutted {
  clk
  fe0_clk fe0_i0 fe0_i1 fe0_q0 fe0_q1
  fe1_clk fe1_i0 fe1_i1 fe1_q0 fe1_q1
}
set left_spread {vdd_l0 vss_l0 iovdd_l0 iovss_l0}

set right_pads {
  spi_sclk spi_csn spi_mosi spi_miso iovdd_r0 iovss_r0 vdd_r0 vss_r0
  irq err iovdd_r1 tm_in tm_out vdd_r1 vss_r1
}
set bottom_pads {
  vdd_b0 vss_b0 iovdd_b0 rst_n test_mode scan_en iovss_b0 scan_in0
  scan_in1 iovdd_b1 scan_in2 scan_in3 iovss_b1 vss_b1 vdd_b1
}
set top_pads {
  vdd_t0 vss_t0 vdd_t1 vss_t1 iovdd_t0 scan_out0 scan_out1 iovss_t0
  scan_out2 scan_out3 iovss_t1 vdd_t2 vss_t2 vdd_t3 vss_t3
}

# The pad cell of a port or supply name, found by query
proc pad_cell {name} {
  set matches [get_cells -quiet [list u_pad_$name.u_cell u_pad_$name.g_*.u_cell]]
  if {[llength $matches] != 1} {
    error "pads: no single pad cell for $name"
  }
  return [get_full_name $matches]
}

# Pads centred in equal slots between start and end
proc place_spread {row names start end} {
  global pad_width
  set slot [expr {($end - $start) / [llength $names]}]
  set index 0
  foreach name $names {
    set location [expr {$start + $index * $slot + ($slot - $pad_width) / 2}]
    place_pad -row $row -location [expr {round($location)}] [pad_cell $name]
    incr index
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# clk and the ten front-end pads abut upward from the lower-left corner
set location $row_start
foreach name $left_abutted {
  place_pad -row IO_WEST -location $location [pad_cell $name]
  set location [expr {$location + $pad_width}]
}
place_spread IO_WEST  $left_spread $location $row_end

place_spread IO_EAST  $right_pads  $row_start $row_end
place_spread IO_SOUTH $bottom_pads $row_start $row_end
place_spread IO_NORTH $top_pads    $row_start $row_end

place_corners sg13g2_Corner

# Every supply pad keeps a filler on both sides, since some of the kit's
# supply pads break its rules where they abut another pad
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
             sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

connect_by_abutment

set pad_cells [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
place_bondpad -bond bondpad_70x70 $pad_cells -offset {5.0 -70.0}

remove_io_rows

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Each supply pad must have a filler or a corner beside it, never a pad
set pads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads $inst
  }
}
foreach inst $pads {
  if {![string match sg13g2_IOPad*V* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach other $pads {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$near xMin] <= [$box xMax] && [$near xMax] >= [$box xMin] &&
        [$near yMin] <= [$box yMax] && [$near yMax] >= [$box yMin]} {
      error "pads: [$inst getName] abuts [$other getName]"
    }
  }
}

write_stage 3_pads
