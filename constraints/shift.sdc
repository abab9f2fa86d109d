# ============================================================================
# shift.sdc  Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives 25 MHz on the core clock pad. The front-end and SPI
# domains take it through their clock muxes, so no other clock is defined.
create_clock -name clk -period 40.0 [get_ports clk]

# Test mode clocks every domain from clk and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# Shifting selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# ORFS reads a copy of this file from its results folder, so common.sdc is
# taken from the checkout when it is not beside the file read
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/common.sdc]} {
  set constraints_dir [file normalize constraints]
}
source $constraints_dir/common.sdc

# ----------------------------------------------------------------------------
# Ports, all on the tester clock
# ----------------------------------------------------------------------------

set tester_inputs  [get_ports {rst_n fe0_clk fe1_clk spi_sclk fe0_i[*] fe0_q[*] fe1_i[*] fe1_q[*]
                               spi_csn spi_mosi tm_in test_mode scan_en scan_in[*]}]
set tester_outputs [all_outputs]
set_input_delay  -clock clk -max 0.0 $tester_inputs
set_input_delay  -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max 0.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs
