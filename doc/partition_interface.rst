Partition interface
===================

Every signal between the top and a link partition is registered on both
sides, with only buffers between, so a die crossing gets a whole cycle and
a signal arrives two cycles after the cycle in which its source decided it.
Pulses are one cycle long and count one event each. Levels may change in any
cycle.

Three crossings also reach a clock gate's enable through logic before any
register. The values are still registered on both sides, and the timing rule
above holds for them.

====================================== ====================================
Crossing                               Gate enable
====================================== ====================================
``top_time[23:8]``                     Partition's copy of the high 16 bits,
                                       through a 16-bit compare with it
``top_enable``, ``top_member``,        Partition's copies, through a 6-bit
``top_bb_sc_n``                        compare with them
``link_marker_valid`` of all four      Skew unit's latency registers at the
partitions                             top, through an OR of the four
====================================== ====================================

Each of these enables was timed at the slow corner on the placed levels. The
run record *Idle power*, section Enable timing, gives the slacks of the
partition's two, and the skew unit's enable has at least the placed top's
worst setup slack given there.

Top to partition
----------------

==================== ===== ===================================================
Signal               Kind  Meaning
==================== ===== ===================================================
``top_time``         level Time base (24 bits). The partition's local time is
                           this input after its register, two cycles behind
                           the top's count. Stamps are in local time.
``top_enable``       level ``CTRL.link_enable`` of this link
``top_member``       level The top's merge has this link as a member; sent
                           as m in this link's markers
``top_bb_sc_n``      level ``BB_SC_N``
``top_marker_req``   pulse Send a marker at the next gap between frames.
                           The request is dropped if no gap comes within
                           1,306 cycles or the link is disabled.
``dist_ahead``       level High in the cycle before every cycle in which
                           ``dist_valid`` is high, and may be high in other
                           cycles too. The partition clocks the fields of a
                           beat only after this input, so a beat without it
                           is written with the fields of an earlier one.
``dist_valid``       pulse One beat for the transmit buffer. The partition
                           takes every beat; the distributor keeps count of
                           the buffer's 256 entries. A beat reaches the
                           framer 4 cycles later, and a frame whose next
                           beat has not reached it when its word is due
                           ends at once with CRC and EOFa (underrun).
``dist_data``        data  64-bit beat, first byte in bits 63:56
``dist_first``       data  First beat of a frame
``dist_last``        data  Last beat of a frame
``dist_half``        data  Last beat holds 4 bytes
``dist_sof``         data  SOF code, with the first beat
``dist_eof``         data  EOF code, with the last beat
``dist_start``       pulse The oldest frame in the transmit buffer that has
                           not had its turn may now send its TIME and SOF
                           (or be dropped, if the link is down). One pulse
                           for each frame, in dispatch order.
``merge_grant``      pulse Grants the oldest descriptor not yet granted. At
                           most three grants are outstanding.
``merge_discard``    pulse Drops the oldest descriptor not yet granted,
                           without reading it
``merge_credit``     pulse One beat may be sent on ``rd_*``
==================== ===== ===================================================

Partition to top
----------------

========================== ===== ===============================================
Signal                     Kind  Meaning
========================== ===== ===============================================
``link_up``                level The link is up, and the framer has taken
                                 the last beat of every frame that it cut
                                 short or dropped while it was down
``link_peer_member``       level m of the last good marker received
``link_drained``           level The partition holds no work and may be
                                 stopped (section Root gate)
``link_tx_entry_free``     pulse The framer has emptied one transmit buffer
                                 entry
``link_tx_frame_sent``     pulse The framer has sent a frame's EOF
``link_tx_time_sent``      pulse The PCS has taken the first word of a frame's
                                 TIME pair, or
                                 the frame that had its turn was dropped
                                 because the link is down. Exactly one for
                                 each ``dist_start``, never one without it.
``link_credit_return``     pulse One frame credit is back (an R_RDY received,
                                 or one recovered by BB_SCr)
``link_freed``             data  F, the count of the last good FREED pair
                                 received (16 bits), from a port register a
                                 cycle after the pair, zero from the second
                                 cycle that the link is down
``link_marker_valid``      pulse A good marker was received
``link_marker_latency``    data  Its latency, local time of its first word
                                 less its transmit time, modulo 2^24
``head0_valid``            level The oldest descriptor still held exists
``head0_done``             level Its frame is complete (EOF or truncation)
``head0_error``            level CRC error, EOFa, truncation or missing TIME
``head0_tx_time``          data  Transmit time extended to 24 bits
``head0_stamp``            data  Local time of its SOF
``head0_beats``            data  64-bit beats written so far (final when done)
``head0_ready``            level Its frame may be read: done, or at least 210
                                 beats written
``head1_*``                ...   The same for the second oldest
``head2_*``                ...   The same for the third oldest
``rd_valid``               pulse One beat of the granted frame, sent only with
                                 a credit in hand
``rd_data``, ``rd_first``,       The beat and its sideband, as on ``sw_out``
``rd_last``, ``rd_half``,
``rd_sof``, ``rd_eof``,
``rd_error``
``event_*``                pulse Counter events of this link
========================== ===== ===============================================

A descriptor leaves the partition, and the heads move up, when its last beat
has been sent on ``rd_*`` or when it is discarded. The top gives credits only
for beats that ``head0_beats``, ``head1_beats`` or ``head2_beats`` show as
written and that it
has not credited before, so credits are never left over at the end of a
frame, and the output FIFO's free slots are its depth less its contents less
the credits outstanding. Before the top sees a granted frame ready it gives
it at most 3 credits, once it sees it ready as many as its beats shown
written, and once it sees it done the rest. The next frame gets credits only
once the current one shows done and has all of its credits.

A granted frame is read from its first beat as soon as it is ready and a
credit is in hand, and the second granted frame follows the first with no
gap when credits allow. A beat is read only while a later beat of its frame
has been written or the frame is done, so the last beat written waits for
the close and carries ``rd_last``, ``rd_eof``, ``rd_half`` and ``rd_error``
from it. A frame read before its EOF thus has the same sideband on
``rd_*`` as one read after it.

The receiver's freed count F advances with the oldest beat still held in the
deskew buffer: one for each beat read of the oldest frame, the written
beats of a discarded frame once it is the oldest, and the beats that a SENT
shows missing once every frame held when it arrived has left. A SOF is
stored only while at most 245 beats are held from the oldest one, and the
FREED and SENT pairs go out as the interface specification says. All of
this stays inside the partition. The top sees only ``link_freed``.

The distributor keeps the links of the dispatched frames whose SOF has not
gone out in dispatch order, and gives ``dist_start`` to the link of the
oldest one when the first TIME word of the frame before it has been
reported by ``link_tx_time_sent``, so TIME pairs leave the trunk in dispatch
order. From
a report to the next start pulse at the framer takes 4 cycles (two
registers each way). The TIME word then waits behind the word already in
the framer's output stage, so it is taken 7 to 9 cycles after the one
reported, which keeps four links of minimum frames at line rate (one TIME
pair every 9.41 cycles).

The distributor counts the beats that it gives each link (S, 16 bits) and
makes a link eligible only while S less ``link_freed``, as a signed 16-bit
number, is at most 245. The beats given in this cycle and the last are not
yet in S, so the limit is lowered by them. It keeps no frame lengths. It resets its
frame credit (``DESC_DEPTH``) and S when ``link_up`` rises, and
``link_freed`` is then zero, because the partition clears its counts while
the link is down. A frame that the framer cut short when the link went down
still gets its remaining beats from the distributor, which counts them in
S. The framer drops them as they come and holds ``link_up`` low until the
last one is taken, so no beat given before the rise of ``link_up`` is
counted after it, and S and the partition's SENT count start together.

Root gate
---------

The top clocks each partition through a gate at the root of its arm of the
clock tree, and stops it while its link is disabled and drained. The
partition raises ``link_drained`` when all of the following held in the
previous cycle:

- its copy of ``top_enable`` has been low for two cycles, and the link is
  down for the top (``link_up`` low);
- the framer presents OLS on ``link_tx_*`` with ``link_tx_valid`` high, and
  no set of our own is partly sent;
- the transmit frame table is empty, no beat is being written, no turn is
  open (a ``dist_start`` not yet answered by ``link_tx_time_sent``), and no
  start is in its input register;
- no descriptor is held or open, and no grant, discard or credit is in its
  input registers;
- no R_RDY, BB_SCs, BB_SCr, SENT or FREED is due, and no marker request is
  pending at the edge;
- every pulse to the top (``link_tx_*`` reports, ``link_credit_return``,
  ``link_marker_valid``, ``rd_valid``, ``event_*``) is low.

A disabled partition ignores ``link_rx_valid``, so none of this can change
while the top sends it nothing, and the clock can stop in any cycle. The top
closes the gate only when ``link_drained`` is high at its input register,
``top_enable`` is low, and it has sent the partition no ``dist_valid``,
``dist_start``, ``top_marker_req``, ``merge_grant``, ``merge_discard`` or
``merge_credit`` in the last five cycles. The status is two cycles old when
it arrives, and the partition still takes what the top sent in the three
cycles before that, so the five quiet cycles make sure that the status
followed the last request. The top sends a drained partition nothing more,
because each of those pulses answers a frame or head that the partition
shows, or needs ``top_enable`` high.

While a partition is stopped its input registers hold their last values and
the top's registers that take its outputs keep sampling the same values.
Both are harmless by the rule above: the held pulses are all low, and the
held levels are those of a disabled link that is down with no heads. The
first edge after the gate opens takes ``top_time``, ``top_enable``,
``top_member`` and ``top_bb_sc_n`` afresh, and the partition's copy of
``top_enable`` is still low in that cycle, so no stale value is used. The
gate opens in the cycle after ``top_enable`` rises, so the first marker
request after an enable arrives at an edge that the partition sees. The top
decides to close only in a cycle in which ``top_enable`` is low, and its
enable register is set by ``top_enable`` itself, so opening wins. When
``top_enable`` rises in the cycle after a decision to close, the gate
withholds one edge, and the first request, which leaves the top a cycle
after ``top_enable`` at the earliest, still meets an open gate.

The core reset opens the gate as it asserts, through the top's reset
synchronizer, so the partition's own synchronizer sees the same edges as
the top's. Both leave reset within one cycle of each other, because two
synchronizers can take the same release on different edges. The gate stays open until the
partition reports itself drained again. The APB reset opens it from a
register of the APB domain, cleared by that domain's reset, through a
two-flop synchronizer into ``core_clk``, and ``scan_mode`` opens it
directly. In ``shift`` the gate's test enable (``scan_en``) holds it open.

