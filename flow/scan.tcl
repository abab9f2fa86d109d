# ============================================================================
# scan.tcl  Scan flop replacement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_stage 4_macros

# Flops become scan flops here, ahead of the power grid, because
# scan_replace crashes on IHP once the grid is built. Chains are stitched
# after placement.
set_dft_config -max_chains 4
scan_replace

set scan_flops [llength [get_cells -filter "ref_name =~ sg13g2_sdf*" *]]
set plain_flops [llength [get_cells -filter "ref_name =~ sg13g2_df*" *]]
puts "scan: $scan_flops scan flops, $plain_flops plain flops left"

write_stage 5_scan
