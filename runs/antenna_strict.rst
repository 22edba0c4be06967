Stricter antenna check of the top
=================================

The lane's abstract carries no antenna areas, so the router at the top
cannot judge a net that crosses a lane's edge, and neither can sign-off's
antenna check. The kit's own antenna deck sees the whole layout but passes
most of these nets, because it counts a driver that only a higher metal
joins. The top therefore places an ``sg13g2_antennanp`` beside each lane
input pin and beside each top gate that a lane output drives. In top-20 these
are 792 diodes (``partition_diode_*``): 524 at the lane inputs of 449 nets and
268 beside the loads of the 268 nets out of the lanes.

``make antenna-strict`` shows whether they are enough. It makes a copy of the
kit's ``antenna.drc`` in ``build/antenna/lrx_top/`` with three edits, so that
no net counts as protected and a layer's metal counts for as long as no
diode or driver diffusion (over 0.16 um2) is joined at or below that layer.
Every gate is then held to the limits without a diode, 200 for metal (Ant.b)
and 20 for vias (Ant.d), layer by layer. KLayout runs the copy on the top's
GDS, and ``scripts/antenna_strict.py`` reads its report. A ratio up to 10%
over the limit may stand, so the check fails above 220 on metal or 22 on
vias. It also fails on any item of the rules without a ratio (Ant.a, c, g, h
and i), on a missing report or rule, on an item that it cannot parse, and
when the kit's deck no longer takes the edits. The target runs outside CI.

Tracing a marker to its net
---------------------------

Each marker is a transistor gate. The script finds the instance under it in
the DEF that the GDS was streamed from, and for a gate inside a lane, in the
lane's DEF after undoing the lane's placement. It then extracts the
connectivity of that cell's own GDS (standard cell or SRAM) with KLayout,
takes the input pin whose label lies on the gate's net, and looks up the
level's net on that pin. A net is listed as into the lanes when it reaches a
lane input pin and out of the lanes when it reaches a lane output pin,
whichever side of the edge the gate is on. For example, the worst gate of the
no-diode run below is the hold buffer at a lane 3 input::

      metal      via  worst rule       net                                          lane pins                    gates; ratio by layer
     2831.9      0.0  Ant.b_Metal4     net3130                                      u_lane3/cfg_thr_scale[0]     u_lane3/hold2543/A; Metal1 3.9, Metal2 54.5, Metal3 265.8, Metal4 2507.7, ...

A report that gives a marker in the lane's own cell means a net inside the
lane, which is the same in all four, and it is listed once as
``lrx_lane/NET``. The script cannot trace a gate in a cell whose GDS it is not
given, in a cell other than the top or a lane, where two instances overlap,
or on a net with no pin label. Such gates are listed as not traced, and
gates of one instance with equal ratios on every layer are counted as one
net. That was not needed in these runs, where every gate was traced.

Runs
----

Both runs read the routed top of run top-20 (around lane-18) from the build
folder. It was built before the ID register and the reset input delays,
which came after release 1.1, so the next routed top needs the check again.

======================  ==================================  =====================================
figure                  top-20                              top-20 without its lane diodes
======================  ==================================  =====================================
GDS                     ``build/flow/lrx_top/final.gds``    ``build/antenna/no_diodes/final.gds``
time, peak memory       14.3 min, 2.9 GB                    14.4 min, 2.9 GB
items, gates, nets      22, 4, 2                            650, 142, 61
nets into the lanes     none at 200 or more                 58, worst 2831.9 (Metal4)
nets out of the lanes   none at 200 or more                 1, 269.1 (Metal4)
worst overall           218.2 (Metal2, in an SRAM)          2831.9
nets above 220          0                                   51
verdict                 PASS                                FAIL
======================  ==================================  =====================================

Both ran side by side on the shared machine, with four threads each, and
the times are those of the whole target. On top-20 the check passed::

    antenna_strict: PASS, 0 nets above the allowed ratio, 0 items of rules without a ratio, 0 gates or nets not traced, worst 218.2 on Ant.b_Metal2 against 200 (tie_sg13g2_tielo_net_45)

The deck lists only ratios at the limit or above, so this run says only that
no net across the lanes' edges reaches 200. To see how far below they lie,
we ran the same copy once more by hand with a rules file in ``build/`` that
lowers Ant.b to 100 and Ant.d to 10 (``-rd drc_json_default=``). The worst
nets into the lanes were then:

==================================  ===============================  ==========================  =======
net                                 lane pin                         gate                        ratio
==================================  ===============================  ==========================  =======
``core_rst_sync_n``                 ``u_lane0/core_rst_n``           ``wire4339/A`` (top)        194.1
``u_apb_regs.cfg_shot_words[2]``    ``u_lane0/cfg_shot_words[2]``    ``_20301_/B2`` (top)        180.7
``u_apb_regs.cfg_thr_offset[4]``    ``u_lane0/cfg_thr_offset[4]``    ``_20247_/A1`` (top)        129.6
``u_deskew.shot_seq[7]``            ``u_lane0/cfg_shot_seq[7]``      ``u_lane0/hold2577/A``      110.3
==================================  ===============================  ==========================  =======

The three worst are top gates on nets that also feed a lane. Their drivers
are in the top too, so the top's own antenna repair sees them. The worst
gate inside a lane reached 110.3. No net out of the lanes reached 100, and
no via ratio reached 10.

The two highest ratios of the top
---------------------------------

Neither crosses a lane's edge, and both stay within 220.

The worst, 218.2, is the input gate of ``A_BIST_ADDR[7]`` in report FIFO
SRAM 0, about 54 um inside the macro. One tie cell (``tie_sg13g2_tielo_45``)
holds eight of the SRAM's pins low (five BIST address bits, both BIST
enables and ``A_REN``). The router chained these pins with Metal2 jogs along
the SRAM's edge and brought the tie cell in only on Metal3. Up to Metal2 the
gate therefore carries 43.6 um2 of Metal2, of which 16.1 um2 is the SRAM's own
line to this pin (its ``ANTENNAPARTIALMETALAREA``) and most of the rest is
the lines of the other pins in the chain. The same pin of SRAM 1 hangs on
another tie cell and stays below 100.

The next, 200.8, is ``A_DIN[26]`` of the lane's south window SRAM
(``u_bank1``), in every lane. Its driver, the buffer ``wire1274``, joins the
net only on Metal4, after 154 um of Metal2 north from the SRAM pin and 35 um
of Metal3.

Both were left as they are. Should the SRAM's pins need margin, a tie cell
placed at the chain so that it joins on Metal2, or one tie cell for fewer
pins, would take the first well below 200.

The failing run
---------------

To see the check fail, we took a copy of ``build/flow/lrx_top/final.def``
without the 792 ``partition_diode_*`` components and their pins on the nets,
streamed it into ``build/antenna/no_diodes/`` with the Makefile's own stream
command (same LEFs, GDS and layer map, and the same stream log but for line
numbers), and checked it with::

    make antenna-strict ANTENNA_GDS=build/antenna/no_diodes/final.gds \
        ANTENNA_DEF=build/antenna/no_diodes/final.def ANTENNA_OUT=build/antenna/no_diodes

It failed, with ratios at 200 or more on 58 nets into the lanes (4 into
lane 0, 5 into lane 1, 26 into lane 2 and 23 into lane 3) and on one net out
of a lane::

    antenna_strict: FAIL, 51 nets above the allowed ratio, 0 items of rules without a ratio, 0 gates or nets not traced, worst 2831.9 on Ant.b_Metal4 against 200 (net3130)

The worst nets are configuration inputs of lane 3 that run about 1.3 mm on
Metal4 from repair buffers at mid-height of the top column down to the
lane's pins (``net3130`` runs from ``wire3135`` at y = 1,695 um to the pin at
y = 442 um, with 1,369 um of Metal4 and 134 um of Metal3). The gate that
breaks the rule is the lane's hold buffer at the pin, which meets the
driver only through that Metal4 run. The net out of a lane is
``u_lane1/scan_out[1]`` into the buffer ``wire1864`` (Metal4 257.4). With
the diodes in place none of these nets appears, so the diodes at the lane
pins are enough for top-20.

The first run of the target failed too, on a fault of our own. It gave
KLayout the report's path relative to the working folder, but KLayout reads
it relative to the GDS's folder. It could not write the report there and
still exited with status 0. The script then failed on the missing report.
The target now gives absolute paths and also fails on an error in KLayout's
log.

Top-21
------

The routed top-21 (around lane-19, with the spare cells and the ``ID``
register) passes too. No net into or out of the lanes reaches 200, and the
worst ratio is 218.9 on a report FIFO SRAM's data input::

    report build/antenna/lrx_top/antenna.lyrdb, 84 items on 16 gates of 8 nets
    nets into the lanes: 0
    nets out of the lanes: 0
       218.9  Ant.b_Metal4  net1764                    u_report_fifo.g_sram[0].u_sram.u_macro/A_DIN[9]
       218.2  Ant.b_Metal2  tie_sg13g2_tielo_net_21    u_report_fifo.g_sram[1].u_sram.u_macro/B_BIST_ADDR[7]
       201.1  Ant.b_Metal3  lrx_lane/net102            lrx_lane/hold2402/A
    antenna_strict: PASS, 0 nets above the allowed ratio, worst 218.9 on Ant.b_Metal4 against 200 (net1764)

The run took about 18 minutes on two threads. It was not repeated with
lowered limits, so the margin of the lane nets below 200 is known only for
top-20.

Not checked
-----------

- Ratios below 200 are not in the deck's report, so the target cannot give
  the margin of a passing net. The figures below 200 above come from the one
  run with lowered limits, which is not part of the target.
- The copy treats every net as without a diode, so the kit's limits with a
  diode (Ant.e and Ant.f) are never applied. That is stricter, not looser.
- A marker in a cell variant, or inside a cell other than the top, a lane,
  a standard cell or an SRAM, would be listed as not traced.
- The check reads the lane only as placed in the top's GDS. Nets inside the
  lane are judged there, but the lane's own GDS is not checked alone.
