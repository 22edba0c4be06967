huntite-lrx interface
=====================

``lrx_top`` is the four-lane lidar receiver. It takes four PHY word streams,
a shot trigger and an APB3 register port, and sends one 64-bit report per
fitted echo on a valid/ready stream. This document gives what is seen at the
top ports and in the registers, fully enough to verify the block from its
pins. The lane partition's own ports follow at the end.

Ports
-----

.. list-table:: Top ports
   :header-rows: 1
   :widths: 22 6 8 14 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``rx_clkN`` (N = 0 to 3)
     - in
     - 1
     -
     - PHY word clock of lane N, 125 MHz
   * - ``rx_rst_nN``
     - in
     - 1
     - async
     - PHY reset of lane N, active low
   * - ``rx_dataN``
     - in
     - 40
     - ``rx_clkN``
     - four 10-bit samples, sample 0 (the earliest) in bits 9:0
   * - ``rx_markerN``
     - in
     - 1
     - ``rx_clkN``
     - this word is the first word of a shot
   * - ``rx_validN``
     - in
     - 1
     - ``rx_clkN``
     - a word is presented
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 140 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid in the cycle with ``pready`` = 1 of a read
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - ends the transfer, low for wait states
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - error response, valid with ``pready``
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - interrupt, level, active high
   * - ``shot_trig``
     - in
     - 1
     - ``core_clk``
     - shot trigger from the laser timing unit, a rising edge per shot
   * - ``rpt_valid``
     - out
     - 1
     - ``core_clk``
     - ``rpt_data`` holds a report
   * - ``rpt_ready``
     - in
     - 1
     - ``core_clk``
     - the receiver takes the report
   * - ``rpt_data``
     - out
     - 64
     - ``core_clk``
     - echo report
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 25
     - each chain's clock
     - chains 0 to 3 of the top on ``core_clk``, chain 4 on ``pclk``,
       lane N's chains 0 to 4 on bits 5N+9 to 5N+5
   * - ``scan_out``
     - out
     - 25
     - each chain's clock
     - as ``scan_in``, 0 until the chains are stitched

All clocks are asynchronous to each other. Every output comes from a
register. The timing budgets at the ports are those of the huntite-lrx
requirements, Targets.

Resets
------

Resets are active low. Each is asserted asynchronously and released on its
own clock, and each may be asserted and released at any time and in any
order relative to the others. The clocks must run while a reset is
asserted.

.. list-table:: Reset lengths
   :header-rows: 1
   :widths: 16 24 60

   * - reset
     - minimum length
     - reason
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - The pclk copy must assert before the core leaves reset, which takes
       up to 3 pclk cycles (60 ns, 8.4 core cycles). The lanes need 6.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - The core must see a request drop (3 core cycles) before the pclk
       side can start another.
   * - ``rx_rst_nN``
     - 5 ``core_clk`` cycles
     - See Lane partition ports, Resets.

.. list-table:: A reset alone
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``core_rst_n``
     - Every core register of the top and the lanes is cleared: the shot
       queue, the code pointer (``CODE_NEXT`` reads 0 and not armed), the
       sequence number (0), the shadows (reset values), the counters, the
       fitter and the report FIFO (held reports are lost, ``rpt_valid`` is
       0). The template SRAM keeps its contents. On the pclk side
       ``STATUS.CORE_RESET`` reads 1 from at most 3 pclk cycles after the
       assertion until at most 3 pclk cycles after the core leaves reset,
       ``IRQ_STATUS.CORE_RESET`` is set, and every core register access
       ends with ``pslverr``. When the pclk copy is released, the register
       file is sent again (``STATUS.SYNC_BUSY``). Trigger edges are not
       taken until that has finished and ``CODE_NEXT`` has been written.
   * - ``presetn``
     - The pclk registers and the pclk copy of the configuration return to
       their reset values, and a transfer in progress is abandoned. The
       core and its shadows keep running. A transfer is taken again at the
       5th pclk edge after ``presetn`` rises at the earliest. The pclk side then
       sends its register file, now at reset values, to the core's shadows.
   * - ``rx_rst_nN``
     - Lane N alone, see Lane partition ports, Resets.

No port accepts a transfer while the logic behind it is in reset.
``pready`` is 0 during ``presetn`` and until transfers are taken again. A
core register access during a core reset is answered at once with
``pslverr`` and has no effect. ``shot_trig`` is ignored, ``rpt_valid`` is
0 and ``rpt_ready`` is ignored while the core is in reset.

A transfer that starts in the first cycle after ``presetn`` rises waits
with ``pready`` low until it is taken, then behaves as any other transfer
(it waits further if it is a core access and the register file is being
sent). A core access that starts in the first cycle after ``core_rst_n``
rises ends at once with ``pslverr``, because ``STATUS.CORE_RESET`` is
still 1. Software should poll ``STATUS`` until both bits are 0 before its
first core access.

Shot trigger
------------

``shot_trig`` is sampled on every ``core_clk`` edge. A sample of 1 after a
sample of 0 is a trigger edge, so the trigger must be low for at least one
cycle and high for at least one. An edge is taken when the core has
received the register file since its last reset and ``CODE_NEXT.ARMED`` is
1. A trigger that is high when the core reset ends is not an edge.

Every taken edge uses the next sequence number and the template address in
``CODE_NEXT.ADDR``, and both then advance by one, modulo 256. The first
shot after a core reset has sequence number 0. The trigger edge must be
sampled no later than the core edge at which the earliest lane's marker
word of that shot is written into its elastic buffer, otherwise the marker
may be dropped as one without a shot.

Each trigger edge, taken or not, is answered by one marker on every lane,
and markers are paired with edges in the order of the edges. Two edges can
be queued. A taken edge queues a shot, and an edge that is not taken
queues an empty entry, whose markers are dropped. When a third edge comes,
an empty entry at the head gives way to it. Otherwise a third taken edge is
an overflow: it is counted in ``QUEUE_OVERFLOWS`` and lost, but still uses
its sequence number and template address, and a third edge that is not
taken is lost without a count.

A shot is released when every lane enabled in ``LANE_ENABLE`` holds its
marker. The last lane's marker may be seen up to 16 core cycles after the
first one's, otherwise the shot is a skew fault and every held marker is
dropped. Each lane that showed no marker while the shot was the oldest
entry then owes one until the shot's age reaches ``MARKER_WAIT``, and so
does a lane that showed none for a released shot (it was disabled) or for
an edge that was not taken while other lanes did. An owing lane's next
marker is its debt and is dropped, unless a lane that owes nothing shows
its marker for the next shot within the 16 cycles of that shot, which
makes it that shot's own. A shot whose enabled lanes all owe is not
released by their markers alone. A shot for which no enabled lane has shown a marker
``MARKER_WAIT`` core cycles after it was queued is retired as missing. The
released lanes record the shot with its code and sequence number, which
appear in the window headers and the reports.

The 16 cycles run from the first lane seen ready while it is enabled, also
if that lane is disabled afterwards, and then its marker is dropped at
once. If no lane still enabled has shown a marker when they end, the shot
keeps its place and waits for its markers again. After a release they run
to their end, and a marker seen until then is the released shot's, from a
lane that was disabled at the release. It is dropped, and the lane takes
part from the next shot.

The pairing holds while these bounds are kept:

- Every enabled lane shows its marker at most ``MARKER_WAIT`` core cycles
  after the trigger edge, also a lane later than the 16 cycles.
- ``MARKER_WAIT`` is shorter than the time from a trigger edge to the first
  marker of the next edge, so that a shot or empty entry whose markers were
  lost leaves, and a debt ends, before the next edge's markers come.
- ``MARKER_WAIT``, and the time from an edge to its last lane's marker
  plus 16 cycles, are both shorter than two trigger spacings, so that every
  entry leaves before the edge after next is sampled.
- A lane's markers are at least 160 words apart, a late one too (Lane
  partition ports), so that an owing lane's late marker cannot come with
  the next shot's markers.
- After a core reset, no trigger edge is sampled until every marker of the
  edges before the reset has been seen. This holds by itself when markers
  come sooner after their edge than the next edge does.

The reset value of ``MARKER_WAIT`` keeps these bounds for triggers at least
4,096 core cycles apart. Within the bounds a lost marker, or a lane later
than the 16 cycles, costs only its own shot. Outside them a marker can
answer the wrong entry, and with markers that come more than one trigger
spacing after their edge, later shots can then be shifted by one.

A marker of an enabled lane that the deskew control sees while no shot is
queued, or while the oldest entry is an empty one, is dropped and counted
in ``MARKERS_NO_SHOT``. Every such marker counts 1, so the counter rises by
the number of lanes whose markers are dropped, whether they are dropped on
one cycle or on different cycles. Up to 4 can be counted in one cycle. These
markers are dropped without a count:

- markers of a lane that is disabled in ``LANE_ENABLE``
- markers dropped before the first register file transfer after a core
  reset has finished
- markers dropped by a skew fault, which counts once in ``SKEW_FAULTS``
- a marker that pays a lane's debt
- a marker seen after a release and within its 16 cycles

``IRQ_STATUS.MARKER_NO_SHOT`` is set when at least one marker has been
counted, and dropped markers that are not counted leave it alone.

For example, take lane 2 disabled and an empty queue. Lanes 0 and 3 show
their markers on the same core cycle and lane 1 two cycles later, and no
trigger edge comes. Three markers are counted, 2 on the first cycle and 1
two cycles later, so ``MARKERS_NO_SHOT`` rises by 3, and lane 2's marker
is dropped without a count. If a read of ``MARKERS_NO_SHOT`` clears it on
the cycle that counts lanes 0 and 3, the read returns the older count, and
the next read returns 3. A lane shows a marker to the deskew control once,
so a marker is never counted twice.

Report stream
-------------

A report is transferred on every ``core_clk`` edge at which ``rpt_valid``
and ``rpt_ready`` are both 1. ``rpt_valid`` never waits for ``rpt_ready``.
Once ``rpt_valid`` is 1 it stays 1, with ``rpt_data`` unchanged, until the
report is taken. Reports leave in the order the fitter wrote them.

The FIFO holds 256 reports. When it is full the fitter stalls and no
report is lost. A report accepted into an empty FIFO at core edge a gives
``rpt_valid`` = 1 after edge a+5, and the stream can carry 2 reports every
5 cycles, far more than the fitter produces.
``REPORT_LEVEL`` counts the reports held.

Registers
---------

The register port is an APB3 slave on ``pclk`` with a 12-bit byte address.
Every register is 32 bits wide and is accessed as a whole word, so
``paddr[1:0]`` is ignored. Every address that the register map does not
list is unmapped, the holes below 0x200 included, and is answered as
Responses gives. Bits that a table does not list read as 0 and are ignored
on a write.

Registers are of two kinds. The pclk registers (``STATUS``, ``IRQ_STATUS``,
``IRQ_ENABLE``, ``TPL_ADDR``, ``ID``) live in the pclk domain and always
answer with no wait state, also while the core is in reset. Every other
register is a core register. Its value is held in the core domain, and an
access goes through a request and acknowledge handshake between ``pclk`` and
``core_clk``, with ``pready`` held low until the core has answered. With
nothing else in progress a core access has about 5 to 9 wait states,
depending on the phase of the two clocks.

The configuration registers (``LANE_ENABLE``, ``MARKER_WAIT``, ``MIN_AMP``,
``LANEn_RECORD``, ``LANEn_THRESHOLD``) are kept twice: a pclk copy, which is
updated when a write completes without error, and a core shadow, which drives
the lanes, the deskew control and the fitter. A read returns the core shadow.
The pclk copy is sent to the core again, register by register, after
``presetn`` is released and after every core reset (see Resets).

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 22 8 10 50

   * - address
     - name
     - access
     - domain
     - description
   * - 0x000
     - ``STATUS``
     - RO
     - pclk
     - Core reset seen and register file transfer in progress.
   * - 0x004
     - ``IRQ_STATUS``
     - W1C
     - pclk
     - Sticky event bits. Writing 1 to a bit clears it.
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - pclk
     - ``irq`` is 1 while any bit is set in both ``IRQ_STATUS`` and
       ``IRQ_ENABLE``, one pclk cycle after the change.
   * - 0x00C
     - ``TPL_ADDR``
     - RW
     - pclk
     - Template address for the next ``TPL_DATA`` access.
   * - 0x010
     - ``TPL_DATA``
     - RW
     - core
     - Pulse-code template at ``TPL_ADDR``.
   * - 0x014
     - ``CODE_NEXT``
     - RW
     - core
     - Template address used by the next trigger, and the trigger arm bit.
   * - 0x018
     - ``LANE_ENABLE``
     - RW
     - core, resent
     - Lanes taking part in deskew.
   * - 0x01C
     - ``MARKER_WAIT``
     - RW
     - core, resent
     - Missing-marker timeout in core cycles.
   * - 0x020
     - ``MIN_AMP``
     - RW
     - core, resent
     - Smallest reported echo amplitude.
   * - 0x040 + 8n
     - ``LANEn_RECORD``
     - RW
     - core, resent
     - Record length and pre-trigger words of lane n (n = 0 to 3).
   * - 0x044 + 8n
     - ``LANEn_THRESHOLD``
     - RW
     - core, resent
     - Threshold scale and offset of lane n.
   * - 0x100 + 32n
     - ``LANEn_SLIPS``
     - RC
     - core
     - Words written into a full elastic buffer of lane n.
   * - 0x104 + 32n
     - ``LANEn_SHORT_RECORDS``
     - RC
     - core
     - Records of lane n ended early by a marker.
   * - 0x108 + 32n
     - ``LANEn_ABORTS``
     - RC
     - core
     - Records of lane n aborted by an rx reset.
   * - 0x10C + 32n
     - ``LANEn_DROPS``
     - RC
     - core
     - Candidates of lane n dropped for lack of a free window slot.
   * - 0x110 + 32n
     - ``LANEn_WINDOWS``
     - RC
     - core
     - Windows captured by lane n.
   * - 0x180
     - ``SKEW_FAULTS``
     - RC
     - core
     - Shots lost because the lanes were not ready within the skew limit.
   * - 0x184
     - ``QUEUE_OVERFLOWS``
     - RC
     - core
     - Taken trigger edges lost because two entries were already queued
       (see Shot trigger).
   * - 0x188
     - ``MARKERS_NO_SHOT``
     - RC
     - core
     - Lane markers dropped because no shot was queued or the oldest entry
       was an edge that was not taken, one count per marker (see Shot
       trigger).
   * - 0x18C
     - ``MISSING_MARKERS``
     - RC
     - core
     - Shots retired because no lane showed a marker in time.
   * - 0x190
     - ``FITS``
     - RC
     - core
     - Windows fitted.
   * - 0x194
     - ``PERF_ITER_MAX``
     - RO
     - core
     - Longest EM iteration since core reset.
   * - 0x198
     - ``PERF_FIT_MAX``
     - RO
     - core
     - Longest fit since core reset.
   * - 0x19C
     - ``REPORT_LEVEL``
     - RO
     - core
     - Reports held in the report FIFO.
   * - 0x1FC
     - ``ID``
     - RO
     - pclk
     - Block identifier and metal revision.

Access types are RO (read only), RW (read and write), W1C (write 1 to clear)
and RC (read only, cleared by the read).

``ID`` holds no flip-flop, so at release 1.2 it reads 0x004C5200 whatever
the reset state. Each ``REVISION`` bit is wired to one cell of its own pair of
tie cells (one high, one low), and a metal-only fix changes the bit by moving
that wire to the other cell. A write to ``ID`` ends with ``pslverr`` and has
no effect, as one to ``STATUS`` does.

Fields
~~~~~~

.. list-table:: Register fields
   :header-rows: 1
   :widths: 22 10 18 10 40

   * - register
     - bits
     - field
     - reset
     - meaning
   * - ``STATUS``
     - 0
     - ``CORE_RESET``
     - 1
     - The pclk copy of the core reset is asserted. Core registers answer
       with ``pslverr`` while it is 1.
   * - ``STATUS``
     - 1
     - ``SYNC_BUSY``
     - 1
     - The pclk copy of the configuration is being sent to the core. It is 1
       from the assertion of ``presetn``, and from the pclk edge after
       ``CORE_RESET`` becomes 1, until the pclk side receives the core's
       acknowledge of the transfer's last write (the commit), so it stays 1
       while the core is in reset. How a core access is answered meanwhile
       is given in Responses.
   * - ``IRQ_STATUS``, ``IRQ_ENABLE``
     - 0
     - ``SKEW_FAULT``
     - 0
     - A skew fault occurred.
   * -
     - 1
     - ``QUEUE_OVERFLOW``
     - 0
     - A trigger edge met a full shot queue.
   * -
     - 2
     - ``MARKER_NO_SHOT``
     - 0
     - A lane marker was counted in ``MARKERS_NO_SHOT``.
   * -
     - 3
     - ``MISSING_MARKER``
     - 0
     - A queued shot was retired with no marker.
   * -
     - 4
     - ``SLIP``
     - 0
     - A slip in any lane.
   * -
     - 5
     - ``ABORT``
     - 0
     - A record abort in any lane.
   * -
     - 6
     - ``DROP``
     - 0
     - A candidate drop in any lane.
   * -
     - 7
     - ``CORE_RESET``
     - 0
     - The pclk copy of the core reset was asserted (set in the pclk
       domain, not by a core event). The pclk copy leaves ``presetn`` in
       the reset state and first samples the core reset at the third pclk
       edge after ``presetn`` rises. A core reset that starts before that
       edge leaves this bit at 0, and one that starts after it sets it.
       ``STATUS.CORE_RESET`` still reads 1 during it.
   * - ``TPL_ADDR``
     - 7:0
     - ``ADDR``
     - 0
     - Incremented (modulo 256) by every ``TPL_DATA`` access that completes
       without error.
   * - ``TPL_DATA``
     - 15:0
     - ``CODE``
     - none
     - Bit c is chip c of the code, 1 for +1 and 0 for -1. Chip 0 is matched
       against the earliest sample. The template SRAM is not cleared by any
       reset.
   * - ``CODE_NEXT``
     - 7:0
     - ``ADDR``
     - 0
     - Template address for the next trigger edge. It advances by one
       (modulo 256) on every trigger edge taken, including an edge that
       overflows the queue. A write sets it.
   * - ``CODE_NEXT``
     - 8
     - ``ARMED``
     - 0
     - Set by any write to ``CODE_NEXT``, cleared by a core reset. Trigger
       edges are not taken while it is 0. Read only.
   * - ``LANE_ENABLE``
     - 3:0
     - ``ENABLE``
     - 0xF
     - Bit n enables lane n. A disabled lane is never released, and its
       markers are dropped without being counted.
   * - ``MARKER_WAIT``
     - 15:0
     - ``CYCLES``
     - 0x1000
     - Core cycles after a trigger edge within which every enabled lane
       must show its marker. A shot that no lane has answered by then is
       retired as missing, and a lane's debt ends then. Must be shorter
       than the time from an edge to the next edge's first marker and than
       two trigger spacings (Shot trigger).
   * - ``MIN_AMP``
     - 11:0
     - ``AMPLITUDE``
     - 0x020
     - Passed to the fitter as ``cfg_min_amp``. A component is reported only
       if its amplitude is at least this value.
   * - ``LANEn_RECORD``
     - 12:0
     - ``SHOT_WORDS``
     - 4096
     - Record length in words. A write with a value of 0 or above 4096
       completes with ``pslverr`` and has no effect.
   * - ``LANEn_RECORD``
     - 18:16
     - ``PRE_WORDS``
     - 2
     - Words captured before the candidate word, 0 to 7.
   * - ``LANEn_THRESHOLD``
     - 15:0
     - ``THR_OFFSET``
     - 0x0100
     - Threshold offset in correlation units.
   * - ``LANEn_THRESHOLD``
     - 23:16
     - ``THR_SCALE``
     - 0x40
     - Threshold scale, unsigned 4.4 fixed point (0x40 is 4.0).
   * - every RC counter
     - 15:0
     - ``COUNT``
     - 0
     - Events since the last read or core reset, saturating at 0xFFFF. A
       read returns the count and clears it. Events on the clearing cycle
       are kept for the next read. ``MARKERS_NO_SHOT`` can count up to 4
       in one cycle, and a cycle whose markers would take it past 0xFFFF
       leaves it at 0xFFFF.
   * - ``PERF_ITER_MAX``
     - 7:0
     - ``CYCLES``
     - 0
     - Longest EM iteration in core cycles since core reset.
   * - ``PERF_FIT_MAX``
     - 11:0
     - ``CYCLES``
     - 0
     - Longest fit in core cycles since core reset, from window start to its
       last report.
   * - ``REPORT_LEVEL``
     - 8:0
     - ``REPORTS``
     - 0
     - Reports accepted from the fitter and not yet taken on the report
       stream, 0 to 256.
   * - ``ID``
     - 23:8
     - ``BLOCK``
     - 0x4C52
     - Identifies huntite-lrx.
   * - ``ID``
     - 7:0
     - ``REVISION``
     - 0
     - Metal revision, 0 at the base layout (release 1.2).

Responses
~~~~~~~~~

Every access gets one of the responses below. A pclk register and every
error answer in the first access cycle (``pready`` is 1 when ``penable``
first is 1). A write that ends with ``pslverr`` changes nothing, with the one
exception noted for a core reset in the middle of a handshake.

.. list-table:: Access responses
   :header-rows: 1
   :widths: 45 15 40

   * - access
     - ``pslverr``
     - effect
   * - pclk register
     - 0
     - done with no wait state
   * - unmapped address, or write to an RO or RC register
     - 1
     - none, no wait state, ``prdata`` is 0
   * - write of ``SHOT_WORDS`` 0 or above 4096
     - 1
     - none, no wait state
   * - core register while ``STATUS.CORE_RESET`` is 1
     - 1
     - none, no wait state
   * - core register while ``STATUS.SYNC_BUSY`` is 1 and
       ``STATUS.CORE_RESET`` is 0
     - 0
     - waits until the transfer ends, then done
   * - core register, core running
     - 0
     - done after the handshake
   * - core register when the core reset is asserted during its handshake
     - 1
     - ``pready`` and ``pslverr`` rise at the 3rd rising pclk edge after
       the assertion, so the transfer completes at the 4th. A write may have
       reached the core before the reset, which then clears it.

Where requests meet
-------------------

.. list-table:: Meeting requests and their outcome
   :header-rows: 1
   :widths: 26 34 40

   * - resource
     - requests on the same cycle
     - outcome
   * - template SRAM
     - trigger read and ``TPL_DATA`` access
     - The trigger read goes first, the APB access one core cycle later.
       For the same address the trigger gets the code before the write.
   * - code pointer
     - trigger edge and ``CODE_NEXT`` write
     - The edge uses the old address, the written address is used by the
       next edge.
   * - shot queue
     - trigger edge with two entries queued, and the head leaving
     - The edge is queued, no overflow.
   * - shot queue
     - trigger edge with two entries queued, the older one empty
     - The empty entry leaves and the edge is queued, no overflow.
   * - shot at the head
     - the last enabled lane seen ready exactly 16 cycles after the first
     - Released, not a skew fault.
   * - shot at the head
     - the first lane seen ready on the cycle its age reaches
       ``MARKER_WAIT``
     - Kept, not retired.
   * - enabled lanes
     - ``LANE_ENABLE`` write through APB and the markers of a shot
     - Order free. The deskew control judges each cycle with the value in
       force on it. A lane enabled on or before the cycle that would
       release the shot without it takes part in the shot, which waits for
       its marker. If that marker was already dropped while the lane was
       disabled, the shot is a skew fault. A lane enabled later takes part
       from the next shot, and its marker of this shot is dropped as a late
       marker.
   * - deskew control
     - a marker of a lane that owes one, and the age of the entry that it
       owes reaching ``MARKER_WAIT``
     - The debt has ended, and the marker is judged as any other.
   * - deskew control
     - a marker, and the 16th cycle after the first marker of a shot that
       was released
     - The marker is dropped as a late marker.
   * - deskew control
     - a marker of a lane that owes one, and another lane's first marker
       for the shot at the head
     - Both are the shot's own, and the debt ends.
   * - lane configuration
     - register write through APB and a release
     - Order free. The record gets the old or the new value of the
       register as a whole. Two registers written one after the other may
       straddle a release.
   * - counter
     - event and the read that clears it
     - The read returns the count without the event, which counts in the
       new value (1, or 1 per lane marker for ``MARKERS_NO_SHOT``).
   * - ``IRQ_STATUS``
     - new event and a write of 1 to its bit
     - The bit stays set.
   * - request channel
     - register file transfer and an APB core access
     - The transfer goes first, the access waits.
   * - report FIFO, full
     - fitter write and a report taken
     - The write is accepted one cycle later, because ``wr_ready`` is
       registered.
   * - report FIFO, empty
     - fitter write and ``rpt_ready``
     - ``rpt_valid`` stays 0 until the report has passed the SRAM, 5
       edges after it was accepted.
   * - lane read bank
     - fitter read and bank handover
     - The fitter reads a bank only while ``win_bank_ready`` is 1 and only
       below ``win_count``, and after ``win_free`` it ignores
       ``win_bank_ready`` for as long as Lane partition ports, Window
       readout, requires. A handover never happens under a read.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

Three crossings carry state between clocks at the top. A reset in any
cycle of any of them leaves both sides consistent.

.. list-table:: A reset during a crossing
   :header-rows: 1
   :widths: 22 26 52

   * - crossing
     - reset and phase
     - outcome
   * - APB request to the core and its answer
     - core reset before the core acknowledges
     - The APB transfer ends with ``pslverr``. A write may have been done
       and is then cleared by the reset. The register file is sent again
       after the reset, with the value held before the write.
   * -
     - core reset after the acknowledge
     - The transfer has ended without error, the value is cleared by the
       reset and then restored by the register file transfer.
   * -
     - ``presetn`` at any phase
     - The transfer is abandoned with the bus. If the core had seen the
       request, it completes it, and the register file transfer that
       follows ``presetn`` overwrites it with the reset value.
   * - core events to ``IRQ_STATUS``
     - core reset at any phase
     - Events not yet moved are lost with the counters. ``CORE_RESET`` is
       set instead.
   * -
     - ``presetn`` at any phase
     - ``IRQ_STATUS`` is cleared. Events in flight are delivered after
       ``presetn`` ends.
   * - core reset into the pclk domain
     - any length at or above the minimum
     - ``STATUS.CORE_RESET`` is 1 before the core leaves reset and 0 only
       after it has.


.. include:: interface/report.rst

.. include:: interface/lane.rst
