# the upper layers serve no pin access, so they keep more of their tracks than the stock
# quarter: the read and write buses of the paired 128-bit SRAMs leave their channel
# sideways on M6 and overflowed it by a track at the channel's mouth
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.1
