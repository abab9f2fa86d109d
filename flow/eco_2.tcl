# ============================================================================
# eco_2.tcl  Second repair round on the routed ECO database
# ============================================================================

# The first round repairs hold on clock nets whose branches it has just
# moved, before they are routed again, and R5 came out of it with 0.2 ns
# hold misses at fast. This round reads every wire as routed and moves no
# branch.
set eco_round 2
source [file join [file dirname [info script]] eco.tcl]
