# ============================================================================
# keep_pads.tcl  Yosys hook that keeps every signal pad
# ============================================================================

# Scan inputs drive nothing until the chains are stitched, and an unloaded
# input pad would otherwise be swept away with its bond pad
setattr -set keep 1 {pad_in$*/c:u_cell} {pad_out$*/c:u_cell}
