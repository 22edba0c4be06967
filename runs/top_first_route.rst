Top: first routing
==================

top-9 rebuilt the top with the wire capacitance correlated against
extraction, around the lanes of lane-13. The heavier wires showed at once:
placement ended at -1.306 ns (TNS -120 ns), and after the tree and its
repair the stage still read -1.565 ns. The worst path was no longer logic::

    u_fitter.u_em.issue$_DFF_PN0_/Q  ->  60 x rebuffer*/X (sg13g2_buf_1)  ->  u_fitter.u_em.ring_e[3][2]$_DFF_P_/D
                                 10.89   data arrival time
                                 -1.57   slack (VIOLATED)

The setup repair after the tree had strung about 60 ``sg13g2_buf_1`` in
series, all within 30 um of each other, on the issue register's path into
the E-step ring. Of its 850 inserted buffers, 429 sat in such chains. The
tree stage now removes every buffer that drives a single other repair buffer,
after the first setup repair, and repeats the repair by sizing and pin swaps
alone. In top-10 that removed 451 buffers and took the stage from -1.565 ns
to -0.646 ns (TNS from -21.1 to -7.9 ns). The lane's repair makes no such
chains, and the step leaves it unchanged.

The shift-mode stage then found the top's reset bypass, like the lane's, at
-1.88 ns (927 endpoints)::

    g_port[2].u_port.stat[4]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    6.74    8.62   -1.88 (VIOLATED)

and repaired it to +0.505 ns.

Global routing with the lane's reserves (0.65 on Metal2, 0.5 on Metal3)
overflowed by one track in 29 places::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    global route overflow: 29

Twenty-four of them lay in the corner between the templates SRAM and the
keep-out, where the APB registers, the deskew control and the templates'
read data meet, and three in the report FIFO's channel. The top has spare
tracks everywhere else, so it now keeps a reserve of 0.3 on Metal2 and
Metal3, which had routed it clean before, and 0.15 above. Global routing
then left no overflow. Before routing, 792 diodes were placed at the lanes'
pins, and antenna repair took the top's own nets from 136 violations to
none.

==================================  ==============  ==============
figure (slow corner)                top-9           top-10
==================================  ==============  ==============
WNS at placement (ns)               -1.306          -1.306
WNS after the trees (ns)            -1.565          -0.646
TNS after the trees (ns)            -21.08          -7.86
hold after the trees (ns)           +0.039          +0.039
repair buffers in chains            429             removed (451)
shift mode after repair (ns)        not run         +0.505
overflow at global route            not run         0
WNS at global route (ns)            not run         -0.887
TNS at global route (ns)            not run         -60.35
hold at global route (ns)           not run         +0.051
cell area after global route (um2)  not run         612,756
==================================  ==============  ==============

The misses left at global route are the fitter's own logic: the first
multiplier's product register (-0.89 ns) and the height delay line
(-0.67 ns) lead 310 failing endpoints. Repair on the
global-routing estimates took them from -1.058 ns (405 endpoints) to
-0.887 ns and could go no further. The top was nevertheless routed, so that
the checks other than timing could run on it.

The detailed router went from 18,935 markers after its first pass (5.5
minutes on four threads, most of them Metal2 shorts and spacing) to none
after the seventh. Fifty nets then broke the antenna rule, mostly long wires
into the lanes' pins, and two more rounds of diodes and routing cleared them.
The routed top has 2,475,000 um of signal wire.

With extracted parasitics (against lane-15's routed views) the top misses
setup by 0.29 ns at the slow corner::

    u_apb_regs.rdata_c[10]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    9.77   10.07   -0.29 (VIOLATED)
    u_fitter.u_em.height_delay[0][17]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.37    9.62   -0.25 (VIOLATED)
    u_fitter.u_em.u_mult_1.product[27]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    9.77   10.02   -0.25 (VIOLATED)

and hold by 0.03 ns on the scan input of lane 3 and 0.01 ns at the report
FIFO's valid register.

==================================  ==============
figure (top-10)                     value
==================================  ==============
markers after detailed routing      0
antenna violations                  0
WNS extracted (ns)                  -0.292
TNS extracted (ns)                  -5.54
hold extracted (ns)                 -0.027
cell area (um2)                     613,360
==================================  ==============

Sign-off of top-10 (``build/flow2/so_top``, with the configuration as it
stood at 09:07) read the same paths at the slow corner with maximum RC and
the lane's views from its tree database::

    fail setup/func/slow_1p08V_125C: -0.79584 ns (at least 0), u_apb_regs.op_index[2]$_DFFE_PP_/Q to u_apb_regs.rdata_c[10]$_DFFE_PP_/D; 92 of 11278 endpoints miss
    fail slew/func/slow_1p08V_125C: 21 pins over; worst partition_diode_131/A 3.952 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 26 pins over; worst u_fitter.data_reg[3][13]$_DFF_P_/Q 379.3 fF (at most 300)

The slew misses come from the diodes at the lanes' pins, which hang at the
far end of long nets, and from the templates SRAM's BIST pins, tied from a
distance. The same run passed drc and lvs on the top's GDS (lane-15's GDS inside),
and routing, antenna, placement, grid, ir, power, equivalence and the
comparison with the RTL. The check of levels failed because it read the
lane's earlier run, whose verdict was FAIL on two stale pending rows.

The top was routed against lane-14's views and streamed with lane-15's GDS.
The two lanes have the same abstract (the LEF files are identical) and
differ only by hold buffers inside, so the top's routing stands, but a
rebuild will route it again against lane-15.

