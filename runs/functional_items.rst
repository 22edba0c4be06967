Markers without a shot, and an rx reset with a full buffer
==========================================================

Two functional items were open in the notes: what ``MARKERS_NO_SHOT`` counts,
and an rx reset while a lane's elastic buffer is full, which no bench run
made. Each got its test first.

MARKERS_NO_SHOT
---------------

The deskew raised ``stat_no_shot`` in every cycle in which no shot was
queued and some enabled lane was ready, and the counter added one a cycle.
Four markers dropped in one cycle counted 1, and the same four a cycle apart
counted 4, so the count followed the lanes' skew. The ``markers`` run only
checked it as nonzero.

The interface now says that each marker of an enabled lane that is dropped
because no shot is queued counts once, up to four in a cycle (doc
interface, Shot trigger). The case generator's model counts that, and the
``markers`` run checks the exact value. On the RTL of the freeze the run
failed as expected::

    BENCH FAIL step 258: apb read 188: 00000003, expected 00000004

The deskew now reports how many enabled lanes' markers it drops in a cycle
(0 to 4), and the event counter adds that number, saturating at 0xFFFF. The
run then passes with 4.

rx reset with the buffer full
-----------------------------

The new run ``resets_full`` fills lane 2's elastic buffer within the
specification: lane 2 alone meets the first of two queued shots (a skew
fault), its next marker follows on the next word and is held for the second
shot, and the other lanes' markers come 29 words later, inside the skew
limit. Lane 2 then goes about 40 core cycles without taking a word, so its
buffer fills and slips (``LANE2_SLIPS`` reads 8). Its rx reset comes at the
minimum length about 10 cycles after the release, in mid-record. The bench
sees only the ports, so fullness is shown by the slip count and by an echo
29 words before the reset, which would give an unexpected window had the
buffer held 16 words or fewer.

The design passed on its first run: one abort in lane 2, ``SKEW_FAULTS`` 1,
the other lanes' reports exactly as the model gives them. The run was seen
to fail on two bad cases: with the reset 180 words later, after the buffer
had drained, lane 2's unexpected reports failed it, and with the other
lanes' markers only 12 words late the first shot released normally and the
slip check failed. It also passes from two random starts and with a 7.1 ns
core clock.

Not checked: the slip range (1 to 32) is loose, and the echo check shows
only that at least 17 words were held at the reset, not exactly 32.
