# ============================================================================
# tapcell.tcl  --  rows cut around the macros
# ============================================================================

# The kit has no tap or end cells. Rows stop one row height short of each
# macro, and rows too short for a power strap, such as those in the gaps
# between SRAMs and in the channels between banks, are removed.
cut_rows -halo_width_x 3.78 -halo_width_y 3.78 -row_min_width 15.36
