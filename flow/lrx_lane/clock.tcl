# lrx_lane clock trees: core_clk over the whole lane and its SRAMs, rx_clk over the elastic buffer's write side

# Liberty's fanout limit of 8 binds the tree too, so leaves are clustered by eight. A leaf drives about 24 fF
# of clock pins and 15 fF of wire, which an sg13g2_buf_2 drives for a quarter of an sg13g2_buf_8's internal
# energy. The branches keep sg13g2_buf_8, because with sg13g2_buf_4 there the lane's skew rose from 0.42 ns
# to 0.71 ns at placement. Dummy loads are left out, since without them the skew was the same.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 \
    -sink_clustering_buffer sg13g2_buf_2 -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 100 -apply_ndr none -repair_clock_nets \
    -dont_use_dummy_load
