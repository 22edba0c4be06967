Rebuild with the shortened paths
================================

Both levels were rebuilt from synthesis through the clock trees with the RTL
that shortens the worst placed paths of the lane and the fitter (the
correlator's code fan-out, the capture's write decode, the threshold's sum
line and the fitter's first carry-save rows). Nothing in the flow or the
floorplan changed. The lane is lane-11 and the top, placed against lane-11's
views, is top-8. Global routing ran with the flow's earlier reserves (0.3 on
Metal2 and Metal3, 0.2 above).

=================================  =============  =============  =============  =============
figure (slow corner)               lane-10        lane-11        top-7          top-8
=================================  =============  =============  =============  =============
cells after synthesis              15,727         15,640         23,161         23,810
WNS at placement (ns)              +0.007         -0.008         -0.150         -0.193
WNS after the trees (ns)           +0.007         +0.006         -0.055         +0.002
TNS after the trees (ns)           0              0              -0.055         0
hold after the trees (ns)          +0.031         +0.028         +0.049         +0.033
cells after the trees              not counted    20,395         not counted    29,196
cell area after the trees (um2)    495,179        497,249        571,336        591,598
WNS at global route (ns)           -0.342         -0.283         -0.590         -0.604
TNS at global route (ns)           -7.1           -1.6           -64.0          -47.7
overflow at global route           0              0              0              0
=================================  =============  =============  =============  =============

After the trees both levels meet setup and hold with placement parasitics.
The lane's tree stage inserted 311 hold buffers (222 endpoints), the top's
three. The lane's worst path after the trees is the elastic buffer's read
pointer::

    u_elastic.read_pointer[5]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    8.19    8.18    0.01 (MET)

On global-routing parasitics the lane's worst endpoints moved to the
threshold's running sum (``u_threshold.sample_sum``, -0.28 ns) and the read
pointer (-0.16 ns). The top's worst family is now the
fitter's width file, where the report and store paths used to be::

    u_fitter.u_em.width_file[2][0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    9.40   10.00   -0.60 (VIOLATED)

The top also showed one hold miss at global route, on the scan input of the
report FIFO's output register (-0.046 ns). Mean core_clk arrival at the
registers was 1.49 ns in the lane (rx_clk 1.12 ns) and 2.77 ns at the top
from its pin.

Not checked here: extracted parasitics, the fast corner's figures after the
trees, and the shift mode.
