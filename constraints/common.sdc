# ============================================================================
# common.sdc  Margins and board loads of every mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------

# 10 pF board load on every output, 1 ns edges on every input
set_load             10.0 [all_outputs]
set_input_transition 1.0  [all_inputs]
