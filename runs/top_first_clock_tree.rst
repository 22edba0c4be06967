Top: first clock trees
======================

The top's tree stage (``flow/lrx_top/clock.tcl``) was run on the placed top
of top-4, against the lanes' views written from their own trees (lane-9). A
trunk of six ``sg13g2_buf_16`` runs from the core_clk pin down the east side
of the lane column to a tap at mid-height. From the tap, each lane's core_clk
pin gets a branch of five ``sg13g2_buf_8``, spread evenly along it, so that
the near lanes (1 and 2) and the far ones (0 and 3) see the same number of
stages. A root buffer at the tap feeds the tree that the builder makes for
the top's 4,428 registers and its SRAMs. pclk gets a tree of its own, and
each rx_clkN one buffer at its pin.

The lanes' pins were reached within 0.06 ns of each other (late arrival at
the slow corner, from the capture side of paths into the lanes)::

       0.00    8.40 ^ u_lane0/core_clk (lrx_lane)
       0.00    8.35 ^ u_lane1/core_clk (lrx_lane)
       0.00    8.35 ^ u_lane2/core_clk (lrx_lane)
       0.00    8.41 ^ u_lane3/core_clk (lrx_lane)

===========================================  ===================  ==========
core_clk arrival, slow corner                ns                   limit
===========================================  ===================  ==========
lanes' core_clk pins (late)                  1.21 to 1.27
lane flip-flops behind the pin (mean)        1.43 to 1.64
lane flip-flops from the top's pin           about 2.64 to 2.91   5.1
top's registers (mean)                       2.36 to 2.56
spread across the hierarchy                  about 0.55           0.8
spread in the top                            0.19                 0.6
===========================================  ===================  ==========

The top's registers sit about 0.3 ns ahead of the lanes' flip-flops. That is
within the 0.8 ns across the hierarchy without any balancing, but the delay
that the plan puts on the top's own tree is not inserted yet. After the tree,
setup repair reached WNS -0.003 ns (TNS -0.007 ns) and hold repair left +0.069
ns with four hold buffers, all with placement parasitics. The report FIFO's
and templates' SRAMs are clocked about 1.2 ns ahead of the registers by the
builder's separate macro tree. That helps their read paths, whose clock to
output is 5.26 ns, and costs no hold buffers here.

Not measured: the figures with extracted parasitics, the fast corner's
spread, and the flat timing across the hierarchy. The lanes' flip-flop
arrivals come from the lane's own run, added to the arrival at its pin.
