Top: report FIFO SRAMs upright
==============================

The first global routing of the top (top-4 with its trees) ended with
congestion and took 6 minutes 38 seconds::

    Total          1759939        398255           22.63%             8 / 18 / 21270
    [WARNING GRT-0115] Global routing finished with congestion.

Of the places listed in the congestion report, 12,952 lay inside the lanes'
outlines, where the lanes' views leave no resource on any layer, and the
worst single nets crossed a lane through 250 to 330 of them (for example
``g_port[3].u_port.lane_mark_release`` from its register at mid-height to
lane 3's pin). The cause was the report FIFO. Its two SRAMs lay flat and
stacked at 533 um to 867 um, 703 um wide in a column of 720 um, so Metal2 to
Metal4 were walled off between the fitter at mid-height and the pins of the
southern lanes, apart from a gap of about 45 um at the lane column's edge.
The router went round through the lanes.

The two SRAMs now stand upright, side by side from 300 um to 1,003 um, flush
with the east edge (R90 and R270, pins facing a 60 um channel), and leave
about 385 um of the column free for routing. TopMetal1 straps at a pitch of
10 um feed their Metal4 supply pins, which now run east to west. The report
pins moved to the east edge just above the pair.

=====================================  ==========  ==========
top with its trees, global routing     flat        upright
=====================================  ==========  ==========
overflow (GRT total)                   21,270      0
routing time                           6 min 38 s  25 s
WNS on routing estimates (ns)          -10.32      -0.65
hold on routing estimates (ns)         -1.58       +0.24
WNS after the trees, placement est.    -0.168      -0.055
=====================================  ==========  ==========

The placement changed with the SRAMs, so the slack columns compare two
different placements as well as the routing. Detailed routing was not run.
