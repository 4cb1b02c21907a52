# Detailed placement hook

# Keep a free site on each side of the tie cells, which break npc.2 beside
# some cells (o21ai_0, and3_1)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
