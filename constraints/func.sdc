# ============================================================================
# func.sdc  Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 8.51  [get_ports clk]
create_clock -name fe0_clk  -period 61.09 [get_ports fe0_clk]
create_clock -name fe1_clk  -period 61.09 [get_ports fe1_clk]
create_clock -name spi_sclk -period 40.0  [get_ports spi_sclk]

# The board holds test_mode low in operation, so the clock muxes pass the
# front-end and SPI clocks and the reset synchronizers are not bypassed
set_case_analysis 0 [get_ports test_mode]

# ORFS reads a copy of this file from its results folder, so common.sdc is
# taken from the checkout when it is not beside the file read
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/common.sdc]} {
  set constraints_dir [file normalize constraints]
}
source $constraints_dir/common.sdc

set core_period 8.51

# ----------------------------------------------------------------------------
# Front-end 0 and 1, 10 ns setup and 2 ns hold at the pad
# ----------------------------------------------------------------------------

set_input_delay -clock fe0_clk -max 51.09 [get_ports {fe0_i[*] fe0_q[*]}]
set_input_delay -clock fe0_clk -min 2.0   [get_ports {fe0_i[*] fe0_q[*]}]
set_input_delay -clock fe1_clk -max 51.09 [get_ports {fe1_i[*] fe1_q[*]}]
set_input_delay -clock fe1_clk -min 2.0   [get_ports {fe1_i[*] fe1_q[*]}]

# ----------------------------------------------------------------------------
# SPI, mode 0
# ----------------------------------------------------------------------------

set_input_delay  -clock spi_sclk -max 30.0 [get_ports {spi_mosi spi_csn}]
set_input_delay  -clock spi_sclk -min 2.0  [get_ports {spi_mosi spi_csn}]

# Select releases the shifter's reset at least 10 ns before the first rising
# edge, so the falling-edge transmit registers first see a clock 30 ns later,
# one period after the edge that the timer would pick. Proof: in mode 0 SCLK
# is low while spi_csn is high (Interface, section 3.1), so the first SCLK
# edge after select falls is a rising one, and the first falling edge comes
# half a period after it. The timer's falling edge 10 ns before that rising
# edge does not exist in a frame.
set transmit_resets [all_registers -fall_clock spi_sclk -async_pins]
set_multicycle_path -setup 2 -from [get_ports spi_csn] -to $transmit_resets

# Removal stays on the falling edge before that clock
set_multicycle_path -hold 1 -from [get_ports spi_csn] -to $transmit_resets

# MISO leaves on the falling edge and must be valid 15 ns later, 5 ns before
# the host samples it on the next rising edge
set_output_delay -clock spi_sclk -max 5.0  [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0  [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

# tm_out, irq and err at most 12 ns after the clock pad, 3.49 ns past the
# next edge
set_output_delay -clock clk -max -3.49 [get_ports {tm_out irq err}]
set_output_delay -clock clk -min 0.0   [get_ports {tm_out irq err}]

set core_inputs  [get_ports {rst_n tm_in test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {scan_out[*]}]
set_input_delay  -clock clk -max 0.0 $core_inputs
set_input_delay  -clock clk -min 0.0 $core_inputs
set_output_delay -clock clk -max 0.0 $core_outputs
set_output_delay -clock clk -min 0.0 $core_outputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# First stages of sync_2ff and reset_sync
set sync_first [get_pins {*.stage1_q$_DFF*/D}]

# Synchronizer inputs come from another clock or from a pad. One core period
# bounds their wire, so that Gray pointer bits arrive in order.
set_max_delay $core_period -ignore_clock_latency -to $sync_first

# Hold into a synchronizer has no meaning between unrelated clocks
set_false_path -hold -to $sync_first

# Sample FIFO words, written on the front-end clock and read by the core once
# the synchronized write pointer has passed them
set fifo_words [get_cells {u_core.*storage_q*}]

# A FIFO word is stable for at least two core cycles before the core reads
# it, so one core period bounds the path
set_max_delay $core_period -ignore_clock_latency -from $fifo_words -to [get_clocks clk]

# FIFO words change only while the read side ignores them
set_false_path -hold -from $fifo_words -to [get_clocks clk]

# Words held stable across the SPI handshake: the request from the SPI side
# and the response from the core
set request_words  [get_cells {u_core.u_spi_slave.request_*}]
set response_words [get_cells {u_core.u_host_bridge.spi_response_*}]

# Command, address and data stay unchanged until the acknowledge toggle
# returns, so one core period bounds the path
set_max_delay $core_period -ignore_clock_latency -from $request_words -to [get_clocks clk]

# Request words change only while the core ignores them
set_false_path -hold -from $request_words -to [get_clocks clk]

# Read data stays unchanged from before the response toggle until the next
# request, so one core period bounds the path
set_max_delay $core_period -ignore_clock_latency -from $response_words -to [get_clocks spi_sclk]

# Response words change only while the SPI side ignores them
set_false_path -hold -from $response_words -to [get_clocks spi_sclk]

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through a synchronizer in
# each domain, and the SPI side releases it while SCLK is stopped. One core
# period bounds the pad paths.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]

# Removal against a clock has no meaning for the asynchronous pad reset
set_false_path -hold -from [get_ports rst_n]

# Reset synchronizers of the core and front-end domains, which core
# registers also assert for a soft reset
set reset_sync_pins [get_pins {u_core.u_test_ctrl.u_*_reset.stage?_q$_DFF*/RESET_B}]

# A soft reset from the core clock is asserted asynchronously in a front-end
# domain and released there by the synchronizer, so one core period bounds it
set_max_delay $core_period -ignore_clock_latency -to $reset_sync_pins

# Removal has no meaning where the synchronizer releases the reset
set_false_path -hold -to $reset_sync_pins

# ----------------------------------------------------------------------------
# Scan enable and lockups between domains
# ----------------------------------------------------------------------------

# The board holds scan_en low in operation, and sign-off's functional mode
# holds it so. The flow leaves it free (flow/load.tcl sets
# ::scan_enable_free), so that repair sees the paths that it starts, and
# there its paths into the front-end and SPI clocks cross between unrelated
# clocks, which one core period bounds.
set foreign_clocks [get_clocks {fe0_clk fe1_clk spi_sclk}]
if {[info exists ::scan_enable_free]} {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en] -to $foreign_clocks
  # Hold between unrelated clocks has no meaning for these paths
  set_false_path -hold -from [get_ports scan_en] -to $foreign_clocks
} else {
  set_case_analysis 0 [get_ports scan_en]

  # A branch lockup latch drives only the scan input of the next flop in its
  # chain (flow/scan_chains.tcl connects nothing else to its output), and
  # with scan_en held low every flop takes D, so no value that the latch
  # passes is ever captured here. Proof by construction and case analysis;
  # shift mode times the step.
  set branch_lockups [get_pins -quiet {scan_branch_lockup_*/Q}]
  if {[llength $branch_lockups]} {
    set_false_path -through $branch_lockups
  }
}

# The scan input checks of the flops stay timed with scan_en low. Shift mode
# times every chain step on the one tester clock, and here the steps through
# domain lockups, and the first step of chain 0 from scan_in[0] into the
# falling-edge SPI flops, cross between unrelated clocks, so one core period
# bounds them.
set domain_lockups [get_pins -quiet {scan_domain_lockup_*/Q}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}] -to $foreign_clocks
# Hold between unrelated clocks has no meaning for these paths
set_false_path -hold -from [get_ports {scan_in[*]}] -to $foreign_clocks
if {[llength $domain_lockups]} {
  set_max_delay $core_period -ignore_clock_latency -through $domain_lockups
  set_false_path -hold -through $domain_lockups
}
