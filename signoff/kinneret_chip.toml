# ============================================================================
# kinneret_chip.toml  Sign-off configuration of the chip
# ============================================================================

include = "signoff/kinneret_chip.limits.toml"
design  = "design.json"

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

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# Own checks, each shown to fail on a planted fault
[[fault]]
patch   = "tests/faults/xcheck_tm_out_reset.patch"
command = "make xcheck"
says    = "XCHECK FAIL"

[[fault]]
patch   = "tests/faults/floorplan_narrow_channel.patch"
command = "make check-floorplan NUM_CORES=8"
says    = "FLOORPLAN FAIL"
