Lane: first routing and the wire capacitance
============================================

lane-12 took the lane of the scan-enable change through the new routing
stages: global routing with reserves of 0.65 on Metal2, 0.5 on Metal3 and
0.15 above, repair on its estimates, antenna repair, plain fill, detailed
routing, the final database and the GDS. Global routing left no overflow,
and the repair there closed setup from -0.277 ns (13 endpoints) to +0.009 ns
with one buffer and two resized cells. Antenna repair found 25 nets and left
none. The detailed router went from 6,051 markers after its first pass to
none after the fourth, in 45 s on eight threads, with 1,189,000 um of wire.
Two antenna violations found after routing were repaired, and the router ran
again.

The extracted parasitics then gave a very different lane (OpenRCX with the
kit's rules, slow corner)::

    u_elastic.read_gray[4]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    8.27   10.10   -1.82 (VIOLATED)

    1    0.19    2.59    2.22    6.77 v _17722_/Y (sg13g2_nand3_1)

A single ``sg13g2_nand3_1`` at x = 1,248 um drove a gate at x = 329 um, 0.19
pF, with a slew of 2.6 ns. Sign-off read the same database at -2.39 ns (78
endpoints). The flow's estimates had put that net at 0.085 pF, because
``set_wire_rc -layer Metal3`` takes the technology LEF's capacitance, which
is about half of what extraction finds (Metal3: 0.092 fF/um against about
0.18 fF/um). Every stage before routing had therefore seen half the wire
load, and repair had left long nets on small drivers.

The fix sets per-layer resistance and capacitance, correlated against the
kit's extraction, whenever a stage loads its database
(``set_layer_parasitics``). lane-13 rebuilt the lane from the floorplan with
it. Placement then showed the real load (-0.947 ns before the tree), the
tree stage's repair closed it to -0.013 ns, and global routing ended at
-0.290 ns with two endpoints failing. After detailed routing the extracted
lane met setup by 0.37 ns, and its worst hold was -0.002 ns at an SRAM data
input.

==================================  ==============  ==============
figure (slow corner)                lane-12         lane-13
==================================  ==============  ==============
WNS after the trees (ns)            +0.006          -0.013
WNS at global route (ns)            +0.010          -0.290
TNS at global route (ns)            0               -0.381
overflow at global route            0               0
markers after detailed routing      0               0
antenna violations                  0               0
WNS extracted (ns)                  -1.825          +0.367
TNS extracted (ns)                  -67.66          0
hold extracted (ns)                 +0.018          -0.002
cell area (um2)                     497,503         499,753
==================================  ==============  ==============

A sign-off run on lane-12 (``build/flow2/so_lane_first``) also failed
recovery in the shift mode, where ``core_rst_n`` reaches the whole reset
tree through the synchronizer's bypass within one functional period::

    fail recovery/shift/slow_1p08V_125C: -0.29888 ns (at least 0), core_rst_n to u_elastic.slip_gray_core[0]$_DFF_PN0_/RESET_B; 16 of 239 endpoints miss

No stage of the flow timed that path, because the flow reads only the
functional constraints, in which ``test_mode`` is held at 0. A stage after
the trees (``5_2_shift``) now reads the shift constraints and repairs setup
with a margin of 0.5 ns, without removing buffers, since some of them repair
functional hold. On lane-13's database it found the tree at -0.80 ns and
closed it to +0.51 ns by resizing three buffers. The hold repair at global
route now keeps a margin of 0.05 ns in place of 0.03 ns, for the SRAM inputs.

The same run passed drc, lvs, routing, antenna, grid, ir and power on
lane-12's GDS and database.

lane-14 took lane-13's tree database through the shift stage and routing,
with a hold margin of 0.05 ns at global route. Its sign-off run
(``build/flow2/so_lane14``) met setup in both modes (+0.223 ns at the slow
corner) and passed drc, lvs, routing, antenna, grid, ir, power, placement and
the timing checks of the constraints. Three layout and timing items failed,
all at the SRAM pins::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank1.u_macro/A_ADDR[2] 0.6324 ns (at most 0.5952)
    fail hold/func/fast_1p32V_m40C: -0.007193 ns (at least 0), u_capture.write_data[38]$_DFF_P_/Q to u_bank0.u_macro/A_DIN[38]; 2 of 10194 endpoints miss

The flow's own extraction had shown the same hold miss (-0.011 ns), so the
margin of 0.05 ns on the global-routing estimates was 0.06 ns short. lane-15
repeats global routing and what follows with a margin of 0.1 ns on hold and
15% on slew. Global routing then inserted 257 hold buffers in place of 123,
and the extracted lane met hold by 0.021 ns and setup by 0.397 ns.

==================================  ==============  ==============
figure (slow corner)                lane-14         lane-15
==================================  ==============  ==============
shift mode after its repair (ns)    +0.510          +0.510
WNS at global route (ns)            -0.290          -0.290
hold at global route (ns)           +0.021          +0.094
markers after detailed routing      0               0
WNS extracted (ns)                  +0.375          +0.397
hold extracted (ns)                 -0.011          +0.021
sign-off setup (ns)                 +0.223          +0.324
sign-off hold, fast corner (ns)     -0.007          +0.024
cell area (um2)                     501,128         503,402
==================================  ==============  ==============

The sign-off run on lane-15 (``build/flow2/so_lane``) ended::

    SIGNOFF OPEN lrx_lane (not signed off): 27 passed; open: rtl; not applicable: frozen, rebuilt, levels, goals, faults, record

Every layout, timing and deck check passed. The one open item is the
comparison of the final netlist with the RTL, whose row in the pending list
gives its cause.

lane-14 and lane-15 reuse lane-13's tree database. The tree stage has since
learned to remove chained repair buffers (see the top's record), which the
lane's repair does not make, so a rebuild gives the same lane.

Not checked in these runs: the four-lane flat timing and the Gray spread on
the routed lane.
