# Register arrays mapped to flip-flops as the RTL is read
# Left as memories, some are widened and some lose their address registers into read ports,
# so their flip-flops no longer carry the RTL's register names.
memory_collect
memory_map
