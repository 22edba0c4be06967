# lrx_lane clock trees: core_clk over the whole lane and its SRAMs, rx_clk over the elastic buffer's write side

# Liberty's fanout limit of 8 binds the tree too, so leaves are clustered by eight. Buffers of size 4 and 8
# gave about the same insertion and skew as a tree of size 16 at 60% of its area.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -apply_ndr none -repair_clock_nets
