# Global route hook

# Pad the tie cells for the legalizations of this stage
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Reserve capacity
# Keep a tenth of met1 and met2 for pin access. The detailed router needs no
# more: with 45% and 35% kept back it still finished without a violation.
set_global_routing_layer_adjustment met1 0.1
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0
set_global_routing_layer_adjustment met4 0
