Lane: first clock trees
=======================

The tree stage was run on the placed lane of lane-5 to
see what the trees cost in area and how far the stock tree builder gets
towards the insertion and skew targets. It is a first look, not the tree that
will be signed off.

With the kit's buffers up to ``sg13g2_buf_16`` the builder used 1,230
``sg13g2_buf_16`` cells (55,800 um2), and hold repair added::

    [INFO RSZ-0032] Inserted 302 hold buffers.

Limiting the tree to ``sg13g2_buf_4`` and ``sg13g2_buf_8`` (``clock.tcl``)
gave about the same insertion and skew with 32,700 um2 of tree. The lane then
held 458,500 um2 of cells, 60.6% of the area beside the SRAMs on that
outline.

==============================  =========  =========  ==========  =============  =============
tree buffers                    WNS (ns)   hold (ns)  cells um2   core_clk       rx_clk
==============================  =========  =========  ==========  =============  =============
up to ``sg13g2_buf_16``         +0.014     +0.031     482,048     0.52-1.56 ns   0.44-1.25 ns
``sg13g2_buf_4`` and ``_8``     +0.027     +0.027     458,544     0.53-1.67 ns   0.44-1.23 ns
==============================  =========  =========  ==========  =============  =============

The last two columns are the least and greatest clock arrival at the
flip-flops and SRAMs, as the tree step reported them with both corners
loaded.

Those spreads (about 1.1 ns on core_clk and 0.8 ns on rx_clk) looked like
misses of the skew limits (0.6 ns and 0.5 ns), but the report took its least
arrival from the fast corner and its greatest from the slow one::

    Clock core_clk
       0.52         network latency u_threshold.sample_sum[8]$_DFFE_PN0P_/CLK
               1.56 network latency u_correlator.record_code[11]$_DFF_P_/CLK

Measured on the tree of lane-9 with the slow corner alone, the arrivals
read 1.33 ns to 1.79 ns on core_clk, the latest being an SRAM's clock pin,
and 1.03 ns to 1.24 ns on rx_clk, with the 5% early and late derates on
either side. Midway between
early and late, the registers' arrivals lie between 1.43 ns and 1.64 ns on
core_clk (mean 1.60 ns) and between 1.10 ns and 1.16 ns on rx_clk (mean 1.12
ns). Both are well inside the skew limits, and insertion is far inside its
limits (5.1 ns and 4.6 ns). The tree stage now reports latency one corner at
a time.

Timing used placement parasitics, and nothing was routed.
