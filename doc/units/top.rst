Top control
===========

The top ``lrx_top`` holds the four lanes, the fitter and the units that tie
them to the outside: the deskew control, the pulse-code templates, the
report FIFO and the APB registers. All of them except the pclk half of the
registers run on ``core_clk``. This section specifies those units. The
ports and registers as seen from outside are in the huntite-lrx interface
specification, and the fitter has its own section.

.. list-table:: Units
   :header-rows: 1
   :widths: 24 24 52

   * - unit
     - module
     - contents
   * - deskew control
     - ``lrx_deskew``
     - trigger edge, shot queue of 2, code pointer and sequence number,
       marker release, drop and fault detection
   * - pulse-code templates
     - ``lrx_templates``
     - one ``lrx_sram_1p_256x16`` shared by trigger reads and APB
   * - report FIFO
     - ``lrx_report_fifo``
     - two ``lrx_sram_2p_256x32``, output register on the report stream
   * - APB registers
     - ``lrx_apb_regs``
     - APB3 slave, configuration copy and shadows, two handshakes,
       status counters (``lrx_event_counter``)
   * - lane register stage
     - ``lrx_lane_port``
     - one register in each direction on a lane's marker handshake and
       status pulses

A shot runs through the top like this. The laser timing unit raises
``shot_trig``. The deskew control queues the shot, gives it the next
sequence number and the template address from its code pointer, and reads
the code from the template SRAM. Each lane finds its marker and raises
``mark_ready``. When every enabled lane is ready, the deskew control
releases them all on one cycle and presents the shot's code and sequence
number on ``cfg_code`` and ``cfg_shot_seq``, which the lanes load with the
release. Later the fitter fetches the lanes' windows and writes its reports
into the report FIFO, which drives the report stream. The APB registers
configure all of this and count what went wrong.

Resets at the top
-----------------

``core_rst_n`` passes one ``lrx_reset_sync`` of two stages
(``u_core_reset_sync``), and its output goes to every lane. Each lane puts
one more register in front of its core tree. The top does the same with a
second ``lrx_reset_sync`` of one stage (``u_core_reset_pipe``), so the top
and the four lanes leave reset on the same core edge, the third after
``core_rst_n`` rises. ``presetn`` passes its own two-stage
``lrx_reset_sync`` (``u_apb_reset_sync``) on ``pclk``. In ``test_mode``
every one of them passes its input straight through.

A reset never reaches the other clock domain asynchronously. The pclk side
learns of a core reset through a two-flop ``lrx_sync`` of the top's core
reset (after its pipeline register) and uses it as a synchronous clear. The
core side needs no copy of ``presetn``, because the handshakes clear
themselves (see Request channel below).

Deskew control
--------------

Trigger and shot numbering
~~~~~~~~~~~~~~~~~~~~~~~~~~

``shot_trig`` is registered on every core edge, and a second register holds
the previous sample. A trigger edge is a sample of 1 after a sample of 0.
Both registers reset to 1, so a trigger that is high while the core reset
is released is not an edge. The trigger must be high for at least one core
cycle and low for at least one between edges.

An edge is taken when the core holds its whole configuration (``cfg_valid``,
set by the last handshake of the register file transfer) and the code
pointer is armed. An edge that is not taken uses no sequence number or
template address, and is queued only so that its markers are dropped (see
Shot queue). Every
taken edge uses one sequence number and one template address, and then
both advance by one (modulo 256). This holds for an edge that finds the
queue full, too, so the shot after an overflow still carries the sequence
number and code that software expects from the trigger count.

.. list-table:: Shot numbering
   :header-rows: 1
   :widths: 22 26 52

   * - value
     - after core reset
     - changed by
   * - sequence number
     - 0
     - every taken edge (+1)
   * - code pointer (``CODE_NEXT.ADDR``)
     - 0
     - every taken edge (+1), a ``CODE_NEXT`` write (set)
   * - armed (``CODE_NEXT.ARMED``)
     - 0
     - a ``CODE_NEXT`` write (set)

After a core reset, triggers are therefore not taken until software writes
``CODE_NEXT``. Without this, a core reset alone would restart the pointer
at 0 while software still expected the old sequence of codes, and every
later shot would be correlated with the wrong code without any counter
showing it. If a ``CODE_NEXT`` write and a trigger edge fall on the same
cycle, the edge uses the old address and the written address is used by
the next edge.

Shot queue
~~~~~~~~~~

The queue holds two entries in the order of their trigger edges, the older
one at the head. Every edge is queued, so that each set of markers meets
the edge that caused it. A taken edge queues a shot, and an edge that is
not taken queues an empty entry, which carries no shot. An entry holds a
flag that it is a shot, the sequence number, the code, a flag that the code
has arrived and an age counter (16 bits, saturating) that counts core
cycles from the edge that queued it. An empty entry has no code to wait
for.

An edge is queued on the next core edge if an entry is free or the head
leaves on the same cycle. If the queue is full and the head is an empty
entry, the head leaves to make room. Otherwise a taken edge is an overflow
(counted in ``QUEUE_OVERFLOWS`` and not queued), and an edge that is not
taken is lost without a count.

The template read for a queued shot is issued on the core edge that queues
it, and the code is written into the entry three edges later. Reads return
in order, so the code goes to the oldest entry still waiting for one. A
head leaves the queue only after its code has arrived, which keeps that
order intact and costs at most three cycles.

Lane readiness
~~~~~~~~~~~~~~

Each lane's ``mark_ready`` reaches the deskew control through the lane
register stage. After the deskew control sends a release or a drop to a
lane, the lane's ``mark_ready`` still shows the old marker for four cycles
(the register stage on the way out, the lane's input register, its
``mark_ready`` register and the register stage on the way back), so the
deskew control ignores that lane's ``mark_ready`` for 8 cycles. The extra
cycles cost nothing, because a lane holds a new marker until it is released
or dropped, so ignoring it only delays it.

A lane is seen ready when its ``mark_ready`` is 1 and not being ignored.
Ready lanes are then split by ``LANE_ENABLE``. A disabled lane's marker is
dropped at once and not counted, because holding it would fill that lane's
elastic buffer. Only enabled lanes take part in the outcomes below.

Outcomes
~~~~~~~~

Every trigger edge, taken or not, is answered by one marker from each lane,
and the deskew control pairs markers with edges in order. A marker seen
while an entry is the head belongs to that entry, except for two kinds of
late marker, which belong to an entry that has already left:

- After a release, the skew limit of the released shot runs on (closing).
  A marker seen before it ends comes from a lane that was disabled at the
  release, for example one enabled just after it.
- When an entry leaves after some lane answered it (a release, a skew
  fault, or an empty entry's 16 cycles), every lane that showed no marker
  while it was the head owes one, until the entry's age reaches
  ``MARKER_WAIT``. An owing lane's marker that comes with no entry queued,
  or before an empty head is answered, pays the debt at once. At a shot it
  is held like any other marker, and it stays a debt while it is held,
  even if the entry's age reaches ``MARKER_WAIT`` meanwhile. If a lane that
  owes nothing shows its marker for the shot within the skew limit, the
  owing lane's marker is taken as the shot's own and the debt ends. If the
  skew limit runs out with only owing lanes seen, their markers pay the
  debts and the shot keeps its place (settle), and a shot whose enabled
  lanes all owe is never released by their markers alone. A lane that
  showed a marker that paid no debt owes nothing, also when that marker
  was then lost to an rx reset.

Late markers are dropped without a count. On every core cycle the deskew
control checks the late markers, the head of the queue and the enabled
lanes that are seen ready. The first row that applies decides the cycle.

.. list-table:: Deskew outcomes
   :header-rows: 1
   :widths: 16 40 30 14

   * - outcome
     - condition
     - action
     - counter
   * - late marker
     - The deskew control is closing, or a lane that owes a marker is seen
       ready while no entry is queued or before an empty head is
       answered.
     - ``mark_drop`` to those lanes, whose debts are paid. Other lanes are
       judged by the rows below, except while closing.
     - none
   * - release
     - The head is a shot, its code has arrived, every enabled lane is seen
       ready, and at least one of them owes no marker.
     - ``mark_release`` to every enabled lane, the head leaves and closing
       runs to the end of the skew limit. A disabled lane that showed no
       marker owes one.
     - none
   * - settle
     - The head is a shot, its code has arrived, its first marker was seen
       16 cycles ago, and no lane enabled on this cycle has shown a marker
       for it that paid no debt.
     - ``mark_drop`` to the lanes seen ready, whose debts are paid. The
       head stays and waits for its markers again, as if none had been
       seen.
     - none
   * - skew fault
     - The head is a shot, its code has arrived, some enabled lane was
       first seen ready 16 cycles ago, and not every enabled lane is ready.
     - ``mark_drop`` to every enabled lane seen ready, the head leaves and
       every lane that showed no marker for it owes one.
     - ``SKEW_FAULTS``
   * - missing marker
     - The head is a shot, its code has arrived, no enabled lane has been
       seen ready for it, and its age has reached ``MARKER_WAIT``.
     - The head leaves.
     - ``MISSING_MARKERS``
   * - untaken edge
     - The head is an empty entry, and some enabled lane is seen ready or
       was first seen ready for it 16 cycles ago.
     - ``mark_drop`` to the enabled lanes seen ready. On the 16th cycle the
       head leaves, and every lane that showed no marker for it owes
       one.
     - ``MARKERS_NO_SHOT``, 1 per lane (not counted before ``cfg_valid``)
   * - untaken edge expired
     - The head is an empty entry, no enabled lane has been seen ready for
       it, and its age has reached ``MARKER_WAIT``.
     - The head leaves.
     - none
   * - no shot
     - The queue is empty and some enabled lane is seen ready.
     - ``mark_drop`` to the enabled lanes seen ready.
     - ``MARKERS_NO_SHOT``, 1 per lane (not counted before ``cfg_valid``)
   * - wait
     - anything else
     - none
     - none

A lane seen ready at the 16th cycle after the first one is still released,
because the release row comes first. With ``LANE_ENABLE`` = 0 no shot can
be answered, so every shot leaves as a missing marker. ``MARKERS_NO_SHOT``
counts markers, not cycles. The deskew control sends the number of enabled
lanes seen ready in a counted cycle (0 to 4) to the counter, so three
markers dropped on the same cycle add 3, as do three dropped on different
cycles. Because a lane is ignored for 8 cycles after its drop, no marker is
counted twice. Before the register file transfer has finished (``cfg_valid`` = 0)
no edge is taken and every marker is dropped without a count.

A shot retired as missing does not move later shots: its code and sequence
number leave with it, and the next shot's markers release the next shot.
Without the timeout, one lost set of markers would leave its shot at the
head, and every later record would carry the previous shot's code and
number. Closing, owed markers and empty entries keep a late marker, or the
markers of an edge that was not taken, from being taken for the next shot
in the same way. Take markers that come 470 cycles after their trigger
edges, with edges 336 cycles apart, so the next shot is already queued
when a shot's markers arrive:

- Lane 3 is enabled 3 cycles after a release without it, and its marker of
  that shot comes 9 cycles after the release. It is dropped while closing,
  and lane 3 joins from the next shot.
- Lane 2 comes 30 words late, and the shot is a skew fault 16 cycles after
  the other lanes. Lane 2 then owes a marker. Its late marker comes while
  the next shot is the head, is held, and settles the debt when the skew
  limit runs out with no other lane, so the next shot is released by its
  own markers.
- Software writes ``CODE_NEXT`` with the laser running. The markers of the
  last edge before it come 134 cycles after the first taken edge, find that
  edge's empty entry at the head, and are dropped and counted. The first
  shot is released by its own markers.

A lane whose marker is lost owes it in vain, but its debt ends before its
marker of the next shot can come (second bound below), and if it has not
ended, that marker comes with the other lanes' and is the shot's own. A
lane more than 16 cycles late for an empty entry, or for two shots in a
row, owes its marker each time, and each late marker pays its debt.

The pairing holds while the lanes and software keep these bounds, which the
interface specification (Shot trigger) gives to the user:

.. list-table:: Pairing bounds
   :header-rows: 1
   :widths: 50 50

   * - bound
     - what breaks without it
   * - Every enabled lane shows its marker at most ``MARKER_WAIT`` cycles
       after the trigger edge, also a lane later than the skew limit.
     - The shot is retired as missing, or the late lane's debt has ended,
       before the marker comes, and it answers the next entry.
   * - ``MARKER_WAIT`` is shorter than the time from a trigger edge to the
       first marker of the next edge.
     - A shot or empty entry whose markers were lost is still at the head
       when the next edge's markers come, and they answer it. A debt still
       runs, so the owing lane's next marker can pay it and lose the next
       shot too.
   * - Every entry leaves before the edge after next is sampled:
       ``MARKER_WAIT``, and the time from an edge to its last lane's
       marker plus 16 cycles, are both shorter than two trigger
       spacings.
     - The queue holds two entries, so a third edge is lost (a taken one
       is counted as an overflow), and its markers answer the edge after
       it.
   * - A lane's markers are at least 160 words apart, a late one too
       (see the lane control section, Elastic buffer).
     - An owing lane's late marker can come with the next shot's markers
       and be taken as that shot's own.
   * - After a core reset, no edge is sampled until the markers of every
       edge before the reset have been seen.
     - The deskew control does not see edges during the reset, so their
       markers would answer the first edges after it. With markers that
       come sooner after their edge than the next edge, this holds by
       itself.

``MARKER_WAIT`` resets to 0x1000 (29 us), which keeps the bounds for
triggers at least 4,096 core cycles apart, as records of the longest
length (4,096 words, 4,588 cycles) have them. For triggers closer than
that, software must write a smaller value.
Outside the bounds a marker can answer the wrong entry, and with markers
that come more than one trigger spacing after their edge, later shots can
then be shifted by one.

Skew limit
~~~~~~~~~~

The limit of 16 core cycles is measured from the first lane seen ready
while it is enabled. It keeps running if that lane is disabled afterwards,
and the lane's marker is then dropped at once, as any disabled lane's. If
no lane still enabled has shown a marker when the limit ends, the shot
settles and waits for its markers again. The legal spread of the lanes'
``mark_ready`` edges is the sum of:

.. list-table:: Skew budget
   :header-rows: 1
   :widths: 60 20 20

   * - cause
     - words
     - core cycles
   * - lane-to-lane skew at the PHYs
     - 8
     - 9 (8 x 8.0 ns / 7.14 ns = 8.96)
   * - drift within a record, 200 ppm over 4,096 words
     - 0.82
     - 1
   * - Gray pointer synchronizer, one core edge of uncertainty
     -
     - 1
   * - head register of the elastic buffer
     -
     - 1
   * - total
     -
     - 12

A lane raises ``mark_ready`` as soon as the marker is at its buffer head,
even while it is still sending the previous record's padding (see the lane
control section, Marker alignment), so the padding adds nothing to this
spread. This holds after a record aborted by an rx reset too, where the
lane sends its padding while the next marker is already waiting. The 4
cycles left between 12 and 16 are margin. A longer limit would only let the
earliest lane's elastic buffer fill further before a fault is declared.

Closing costs nothing. A lane's markers are at least 160 words apart (see
the lane control section, Elastic buffer), so no marker of the next shot
can be seen within the skew limit of this one.

Lane outputs
~~~~~~~~~~~~

``mark_release`` and ``mark_drop`` leave the deskew control from registers
and pass the lane register stage. ``cfg_code`` and ``cfg_shot_seq`` leave
from registers that are loaded on the release cycle and hold until the next
release, and they go straight to the lanes. They therefore change one cycle
before ``mark_release`` reaches the lane pins and are stable in the cycle
the lane registers it.

At the lane pins, a release follows the last lane's ``mark_ready`` by three
core cycles: the lane register stage (1), the decision (1) and the register
stage again (1). A skew fault's drops reach the lane pins 19 cycles after
the first lane's ``mark_ready`` rose there.

Pulse-code templates
--------------------

``lrx_templates`` holds the 256 codes in one ``lrx_sram_1p_256x16``. The
SRAM's address, data and enables come straight from registers, and its read
data goes straight into a register at its pins. Each access takes three
core edges: the request is registered, the SRAM is clocked, and the read
data is registered. Requests can be accepted on every cycle.

Two requesters share the SRAM: the deskew control, with a read at each
queued shot, and the APB registers, with one read or write per ``TPL_DATA``
access. When both request on the same cycle, the trigger read wins and the
APB access follows on the next cycle. Trigger edges are at least two cycles
apart, so an APB access waits at most one cycle. A trigger read and an APB
write of the same address on the same cycle therefore return the old code
to the trigger, and the write takes effect one cycle later. The SRAM is
never cleared, so software must write every code it will use after power-up.

Report FIFO
-----------

``lrx_report_fifo`` stores 256 reports of 64 bits in two
``lrx_sram_2p_256x32``, bits 31:0 in the first and bits 63:32 in the
second. Both ports run on ``core_clk``.

A report is accepted from the fitter on a cycle with ``wr_valid`` and
``wr_ready`` both 1. It is registered and written on port A at the next
edge. ``wr_ready`` comes from a register and is 1 while fewer than 256
reports are held, counting those in the output stages, so a full FIFO
stalls the fitter and nothing is lost. ``level`` (``REPORT_LEVEL``) is the
number of reports accepted and not yet taken on the stream, 0 to 256.

Port B reads into a register at the SRAM pins, and that register feeds the
output register that drives ``rpt_data``. The SRAM keeps its read data
until the next read, and the pin register samples it again on every edge,
so the pin register holds a report as long as no new read is issued. At
most two reports are between port B and the stream, and a read is issued
only when fewer than two are. ``rpt_valid`` then stays 1 until the report
is taken, whatever ``rpt_ready`` does, and ``rpt_data`` does not change
while it waits.

.. list-table:: Report FIFO timing
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - capacity
     - 256 reports
   * - accept to ``rpt_valid``, empty FIFO
     - after the 5th edge
   * - sustained rate with ``rpt_ready`` held at 1
     - 2 reports every 5 cycles
   * - fitter output, for comparison
     - up to 4 reports per fit, about one fit per 960 cycles

A read and a write never meet on one address. A read is issued only for an
entry whose write edge has passed, and the write pointer can reach the
address being read only after 256 further reports, which the level limit
forbids.

APB registers
-------------

``lrx_apb_regs`` has a pclk side and a core side joined by two four-phase
handshakes. The request channel carries register accesses from pclk to the
core, with the read data coming back on its acknowledge. The event channel
carries event bits from the core to the interrupt status.

pclk side
~~~~~~~~~

A transfer is taken on the first pclk edge with ``psel`` = 1 that finds no
transfer in progress. Normally that is the end of the setup phase, but a
transfer whose setup phase fell in reset is taken in its access phase. For
two cycles after ``presetn`` is released no transfer is taken, so that the
pclk copy of the core reset has settled. The response (``pready``,
``pslverr``, ``prdata``) comes from registers, and ``pready`` is 1 for
exactly the one cycle that ends the transfer.

The decode of a taken transfer gives one of three paths. A pclk register
(``STATUS``, ``IRQ_STATUS``, ``IRQ_ENABLE``, ``TPL_ADDR``, ``ID``) or an error is
answered on the next edge, so ``pready`` is 1 in the first access cycle. A
core register waits in a pending flag until the request channel is free
and no register file transfer is running, and is then sent to the core.
The errors are listed in the interface specification, Responses.

The pclk side keeps a copy of every configuration register
(``LANE_ENABLE``, ``MARKER_WAIT``, ``MIN_AMP``, ``LANEn_RECORD``,
``LANEn_THRESHOLD``), which a write updates when it completes without
error. ``TPL_ADDR`` is a pclk register. A ``TPL_DATA`` access sends the
address with the data, and ``TPL_ADDR`` is incremented when the access
completes.

Request channel
~~~~~~~~~~~~~~~

The channel has four phases. The pclk side loads the payload registers (a
7-bit word index, the write flag and 24 data bits, which hold every
writable field) and raises ``req``. The core side sees ``req`` through
``lrx_sync``, registers the payload, decodes the word index into one
select bit for each readable core register on the next cycle, carries out
the access on the cycle after that, loads the read data register and then
raises ``ack``. The decode has a cycle of its own because the read mux
gathers the status counters from across the top, and the two together
missed the core period by 0.8 ns after routing. The pclk side
sees ``ack``, completes the APB transfer with the read data and drops
``req``. The core drops ``ack`` when it sees ``req`` low, and the pclk side
starts nothing new until it sees ``ack`` low.

.. list-table:: Request channel phases
   :header-rows: 1
   :widths: 12 44 44

   * - phase
     - pclk side
     - core side
   * - 1
     - payload loaded, ``req`` rises
     - sees ``req`` after 2 or 3 core edges, registers the payload
   * - 2
     - waits for ``ack``
     - executes (a template access waits for ``lrx_templates``), loads
       the read data, raises ``ack``
   * - 3
     - sees ``ack`` after 2 or 3 pclk edges, ends the APB transfer, drops
       ``req``
     - holds ``ack`` and the read data
   * - 4
     - waits for ``ack`` low before the next request
     - sees ``req`` low, drops ``ack``

The payload registers and the read data register have no reset and change
only while the other side cannot be sampling them. The payload is loaded
only when both ``req`` and ``ack`` are low, and the read data only in
phase 2. A reset on either side therefore never changes data under the
other side's feet. The flags do reset. ``req`` and ``ack`` reset to low, and the
acknowledge crosses as ``ack_n`` (low for acknowledge) through a
synchronizer that resets to 0. After ``presetn`` the pclk side thus sees an
acknowledge until the core's real level has come through, and it cannot
start a request while the core may still hold an old one.

.. list-table:: A reset in each phase of the request channel
   :header-rows: 1
   :widths: 12 44 44

   * - phase
     - core reset
     - ``presetn``
   * - 1
     - The core may or may not have registered the payload. The pclk copy
       of the reset clears ``req`` within 3 pclk edges and ends the APB
       transfer with ``pslverr``.
     - ``req`` falls. If the core saw ``req`` first it completes the
       access with the payload, which is stable, then drops ``ack``.
       The APB transfer is lost with the bus reset.
   * - 2
     - The access may have taken effect. The APB transfer ends with
       ``pslverr``. A shadow or counter it wrote is cleared by the reset.
     - As in phase 1. The core finishes and returns to idle.
   * - 3
     - ``ack`` falls, the transfer has already ended without error.
     - ``req`` was falling anyway, the core returns to idle.
   * - 4
     - Nothing is pending on either side.
     - Nothing is pending on either side.

In every case both sides are idle again a few cycles after the reset ends,
and the next access works normally. A core reset also makes the pclk side
send its register file again, so a write that ended with ``pslverr`` leaves
the core with the value held before it.

Register file transfer
~~~~~~~~~~~~~~~~~~~~~~

When ``presetn`` is released, and whenever the pclk copy of the core reset
is released, the pclk side sends its whole configuration copy through the
request channel, before any pending APB access. It sends 12 writes in this
order: ``LANE_ENABLE``, ``MARKER_WAIT``, ``MIN_AMP``, then ``LANEn_RECORD``
and ``LANEn_THRESHOLD`` for lanes 0 to 3, and last a commit, which sets
``cfg_valid`` in the core. The interface specification, Fields, gives
when ``STATUS.SYNC_BUSY`` reads 1.

``cfg_valid`` is cleared only by a core reset. Until it is set the deskew
control takes no trigger and drops every marker, so after a core reset
alone the core never runs on the reset values of its shadows while the pclk
side holds programmed ones. After ``presetn`` alone the core keeps running
on its shadows, which then receive the pclk side's reset values. Because
the lanes load their configuration only on a release, each record sees
either the old or the new value of every field, never a mixture within one
register.

The transfer ends about 1.9 us (96 pclk cycles) after a four-cycle
``presetn`` falls. A core access issued meanwhile waits with ``pready``
low.

Core side
~~~~~~~~~

The core side is a small state machine (idle, execute, template, done).
A write sets a shadow, arms the code pointer (``CODE_NEXT``) or, for the
commit, sets ``cfg_valid``. A read selects a shadow, a counter, the code
pointer or a fitter or FIFO figure into the read data register. A read of a
counter clears it on the same edge. A ``TPL_DATA`` access holds a request
to ``lrx_templates`` until it is done, and its read data is the SRAM word.

Status counters and events
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counter is an ``lrx_event_counter`` of 16 bits. It adds the events of
each cycle, saturates at 0xFFFF and is cleared by a read. Events on the
cycle of the clearing read count in the new value. The lane counters take
the lanes' ``stat_*`` pulses after the lane register stage, the others take
the deskew control's pulses and the fitter's ``stat_fit``. Every event is a
one-cycle pulse except ``stat_no_shot``, which carries 0 to 4 markers per
cycle, and its interrupt bit is set when it is not 0.

Seven event bits (skew fault, queue overflow, marker without shot, missing
marker, and slip, abort and drop of any lane) are ORed into a core
register. When it is non-zero and the event channel is idle, its value is
moved into the event payload register and the event request rises. The
pclk side registers the payload, raises its acknowledge, and ORs the bits
into ``IRQ_STATUS`` on the next cycle. The channel works like the request
channel, with the acknowledge crossing inverted so that after a core reset
the core waits for the pclk side's real acknowledge level. Events that
occur while a transfer is under way wait in the core register, so none is
lost. ``IRQ_STATUS.CORE_RESET`` is set directly on the pclk side when the
pclk copy of the core reset falls. ``irq`` is registered and follows
``IRQ_STATUS`` and ``IRQ_ENABLE`` one pclk cycle later.

Lane register stage
-------------------

``lrx_lane_port`` (``g_port[n].u_port``) registers lane n's ``mark_ready``
and ``stat_*`` on their way in and ``mark_release`` and ``mark_drop`` on
their way out, because the deskew control and the counters sit in the
north of the top column, up to about 2 mm from the lower lanes' pins. The
configuration buses are not registered again, because the shadows change
only through the request channel and the lanes register them at their
pins.

The window readout is not registered here. The fitter registers its lane
inputs and drives its lane outputs from registers, and the lane does the
same at its pins, so each of those wires has a whole cycle between two
registers. The fitter therefore sees the lane's readout timing as the lane
partition ports give it, plus its own input register.

Size and timing estimate
------------------------

The top without the lanes and the fitter was synthesized with Yosys and
ABC (buffering on, slow corner 1.08 V and 125 C) and timed with OpenSTA on
ideal clocks, with the port budgets of the constraints.

.. list-table:: Estimate, top without lanes and fitter
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - cells
     - 5,660
   * - flip-flops
     - 1,460
   * - cell area
     - 116,000 um2 (before scan)
   * - worst slack, register to register
     - 1.96 ns
   * - worst slack, SRAM read data to pin register
     - 1.68 ns
   * - worst slack, ``rpt_ready`` input (3.6 ns budget)
     - 1.71 ns
   * - worst slack, APB inputs (9 ns budget)
     - 8.45 ns

Of the flip-flops, about 400 are the 25 status counters, 380 the
configuration copy and shadows, 220 the report FIFO's stages and 40 the
lane register stages. The worst register path runs from ``MARKER_WAIT``
through the missing-marker compare and the queue shift into an entry's age
counter. Reset trees were left unbuffered in this estimate, which reports
them as failing recovery. That is expected before the flow builds them.

Verification
------------

Before integration each unit was simulated alone with Verilator 5 and the
SRAM models of the PDK, and again with Icarus in four-state logic, where no
control output was unknown after reset. The cases below are the ones the
top-level testbench should repeat at the pins.

.. list-table:: Unit simulations
   :header-rows: 1
   :widths: 22 58 20

   * - unit
     - cases
     - result
   * - deskew control with templates and lane register stages
     - trigger high across reset, release with 0 to 12 cycles of skew,
       last lane at 16 cycles released and at 17 a fault, missing marker
       after ``MARKER_WAIT`` (retired 102 cycles after the trigger sample
       with 100), shot answered late kept, queue overflow with code and
       sequence advancing, disabled lane, not configured, ``CODE_NEXT``
       write on a trigger cycle, APB and trigger on the template SRAM in
       one cycle, reset with shots queued
     - 38 checks pass
   * - APB registers with templates and deskew
     - reset values, every register written and read, every error,
       template address increment and wrap, counters cleared and
       saturated, interrupts set, enabled and cleared, ``pslverr`` at once
       during core reset and in the first cycle after it, access in the
       first cycle after ``presetn``, register file resent after core
       reset and after ``presetn``, core reset at 48 offsets across a
       write, ``presetn`` at 48 offsets, a read across a core reset at 40
       offsets, both resets at 40 random offsets, a core reset or
       ``presetn`` at 40 offsets across an event transfer, the order of
       the register file transfer
     - 186 checks and every sweep pass
   * - report FIFO
     - random valid and ready at several rates, fill to 256 with
       ``rpt_ready`` low, drain, reset with reports inside, order and
       stability of ``rpt_data`` on every cycle
     - pass, 5,500 reports
   * - top with behavioural lanes and fitter
     - register access through the top, templates, 12 shots on four lanes
       with 0 to 6 words of skew, reports, counters
     - pass

Not yet simulated: the top with the real lanes and fitter, the resets at
the pins of the full design, and the netlist.
