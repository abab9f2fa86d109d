# ============================================================================
# kinneret_chip.toml  Sign-off configuration of the chip
# ============================================================================

include = "signoff/kinneret_chip.limits.toml"
design  = "design.json"

# Every tool's time-out times three, for a die of 2.5 mm
patience = 3

# Corners, with the pad Liberty beside the cells
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Build folder of the flow, given as -D build=FOLDER for another one
[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb   = "$build/14_final.odb"
gds   = "$build/kinneret_chip.gds"

# Scan chains are stitched after placement into the RTL's scan ports
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by placement after synthesis, and they rewire the scan outputs that the RTL ties low"

[[allow]]
what   = "latch"
names  = ["scan_branch_lockup_*", "scan_domain_lockup_*"]
reason = "lockup latches where a scan chain passes between clock domains or clock-gate branches, transparent while the launching clock is low"

# Output pads drive the 10 pF board load
[[timing.macro_pin]]
name   = ["u_pad_spi_miso.u_cell/pad", "u_pad_irq.u_cell/pad", "u_pad_err.u_cell/pad",
          "u_pad_tm_out.u_cell/pad", "u_pad_scan_out0.u_cell/pad", "u_pad_scan_out1.u_cell/pad",
          "u_pad_scan_out2.u_cell/pad", "u_pad_scan_out3.u_cell/pad"]
reason = "the 10 pF board load lies inside the delay tables of sg13g2_IOPadOut30mA (to 30 pF at every corner), though above its Liberty max_capacitance"

# Feed points on the core ring's TopMetal2 stubs to the pad ring's supply
# rails, the stub nearest each VDD and VSS pad (six stubs serve the nine
# pads of a net). The top and bottom sides have no stub, so their pads feed
# the ring through the pad ring's rails, whose resistance the points leave
# out.
[power]
sources.VDD = [["TopMetal2",  285.00,  420.00], ["TopMetal2",  285.00, 1375.49], ["TopMetal2",  285.00, 2115.49],
               ["TopMetal2", 2221.00,  362.00], ["TopMetal2", 2221.00, 1232.99], ["TopMetal2", 2221.00, 2103.99]]
sources.VSS = [["TopMetal2",  305.00,  366.65], ["TopMetal2",  305.00, 1576.65], ["TopMetal2",  305.00, 2132.15],
               ["TopMetal2", 2201.00,  388.65], ["TopMetal2", 2201.00, 1259.65], ["TopMetal2", 2201.00, 2130.65]]

# Own checks, each shown to fail on a planted fault. A fault's make runs in
# sign-off's copy of the project and names its build folder relative to the
# copy, because a run started as make BUILD_DIR=... passes that absolute
# folder on, and the fault then rebuilt R5's floorplan to placement there.
[[fault]]
patch   = "tests/faults/xcheck_tm_out_reset.patch"
command = "make xcheck"
says    = "XCHECK FAIL"

[[fault]]
patch   = "tests/faults/floorplan_narrow_channel.patch"
command = "make check-floorplan NUM_CORES=8 BUILD_DIR=build/flow"
says    = "FLOORPLAN FAIL"


# Clock-domain crossings, functional mode
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_fe0_capture.overrun_toggle_q", "u_core.u_fe0_fifo.read_gray_q", "u_core.u_fe0_fifo.write_binary_q[4]",
          "u_core.u_fe0_fifo.write_gray_q", "u_core.u_fe1_capture.overrun_toggle_q", "u_core.u_fe1_fifo.read_gray_q",
          "u_core.u_fe1_fifo.write_binary_q[4]", "u_core.u_fe1_fifo.write_gray_q", "u_core.u_host_bridge.spi_response_toggle",
          "u_core.u_spi_slave.request_toggle", "tm_in"]
reason = "Gray FIFO pointers (the binary top bit equals the Gray one), overrun and handshake toggles, and the asynchronous time-mark input, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_fe0_fifo.storage_q", "u_core.u_fe1_fifo.storage_q"]
reason = "FIFO words are read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_slave.request_address", "u_core.u_spi_slave.request_write", "u_core.u_spi_slave.request_data"]
reason = "request words stay unchanged from the request toggle until the acknowledge returns, and the core takes them after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_host_bridge.spi_response_data"]
reason = "read data is held from before the response toggle until the next request, and the SPI side shifts it out after the synchronized toggle"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_test_ctrl.fe0_release_q", "u_core.u_test_ctrl.fe1_release_q"]
reason = "soft reset of a front-end domain, asserted asynchronously and released by that domain's reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_slave.*"]
modes  = ["func"]
reason = "the SPI side is reset asynchronously while rst_n is low or spi_csn is high, and released while SCLK is stopped, so its release is timed as recovery against SCLK"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the pad reset is asserted asynchronously and released through a reset synchronizer in each domain"
