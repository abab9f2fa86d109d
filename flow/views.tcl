# ============================================================================
# views.tcl  Abstract, netlist, timing models, SPEF and SDC
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# Views carry the sign-off constraints, with scan_en held in functional mode
unset ::scan_enable_free
set views $build_dir/views
set name  $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$::env(VIEW) eq "abstract"} {
  read_stage 14_final
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  write_verilog $views/$name.v
}

# ----------------------------------------------------------------------------
# Timing model and parasitics of one corner
# ----------------------------------------------------------------------------

# One corner a session, because with both loaded the fast model takes the
# slow clock-to-output
if {$::env(VIEW) eq "timing"} {
  set corner $::env(VIEW_CORNER)
  define_corners $corner
  set cells [dict get {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typ  sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
  } $corner]
  set extra [dict get [list \
    slow $::env(ADDITIONAL_SLOW_LIBS) \
    typ  $::env(ADDITIONAL_TYP_LIBS) \
    fast $::env(ADDITIONAL_FAST_LIBS)] $corner]
  foreach lib [concat $platform_dir/lib/$cells $extra] {
    read_liberty $lib
  }
  read_db $build_dir/14_final.odb
  set ::clock_tree_built 1
  read_sdc $repo_dir/constraints/func.sdc
  set_propagated_clock [all_clocks]

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set nominal $build_dir/views_$corner.nominal.spef
  write_spef $nominal

  # Capacitance is scaled 12% up at slow and 12% down at fast, as sign-off
  # and extract_corners (load.tcl) scale it, so that the views time each
  # corner as sign-off does
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set input [open $nominal]
  set text [read $input]
  close $input
  if {![regexp {\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $text line value unit]} {
    error "views: no C_UNIT in $nominal"
  }
  set output [open $views/${name}_$corner.spef w]
  puts -nonewline $output [string map [list $line "*C_UNIT [format %g [expr {$value * $scale}]] $unit"] $text]
  close $output
  file delete $nominal

  read_spef $views/${name}_$corner.spef
  write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

if {$::env(VIEW) eq "constraints"} {
  read_views
  read_db $build_dir/14_final.odb
  set ::clock_tree_built 1
  read_sdc $repo_dir/constraints/$::env(VIEW_MODE).sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/${name}_$::env(VIEW_MODE).sdc
}
