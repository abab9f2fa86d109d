# ============================================================================
# tm2_spacing.drc  Space between wide TopMetal2 lines (TM2.bR)
# ============================================================================

# The kit's deck runs this rule only with its recommended rules, so the
# layout is held to it here: a TopMetal2 line wider than 5 um keeps 5 um to
# any other where they run side by side for more than 50 um

source($input)
report("TM2.bR on the final GDS", $report)

deep

top_metal2 = input(134, 0)

# Lines wider than 5 um survive a shrink of 2.5 um on each side
wide = top_metal2.sized(-2.5.um).sized(2.5.um)

# Wide against wide, and the rest against wide, since a two-layer check
# skips polygons that lie on both layers
near = projection_limits(50.001.um, nil)
wide.space(5.um, near).output("TM2.bR", "wide TopMetal2 lines under 5 um apart, side by side over 50 um")
(top_metal2 - wide).sep(wide, 5.um, near).output("TM2.bR.narrow", "TopMetal2 under 5 um from a wide line, side by side over 50 um")
