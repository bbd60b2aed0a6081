# BLEND_LIMIT in the ring node: its write enable matches no gate of the base, so its
# ten flip-flops keep the enable as a multiplexer and join an ungated ring_clk leaf
u_ring_node.blend_limit
