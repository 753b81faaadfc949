# ============================================================================
# tapcell.tcl  --  rows cut around the macros
# ============================================================================

# The kit has no tap or end cells. Rows stop one row height short of each
# macro. Rows narrower than a channel are removed: the gaps between SRAMs,
# the channels between banks and the strip east of the last bank carry
# wires only, and cells packed into them cannot be legalized (DPL-0036).
cut_rows -halo_width_x 3.78 -halo_width_y 3.78 -row_min_width 20.16
