Ordering, credit and skew protocol
==================================

The trunk's order, credit and skew rules were model-checked in Murphi before
the merge and distributor RTL was written. ``make model`` runs both models
(``model/model.mk``). This section is part of the specification and gives the
protocol as the models check it.

Protocol as modelled
--------------------

The far end dispatches each frame to the next link in round-robin order that
has joined, is up, has BB_Credit, has room in its transmit queue, and whose
beats sent less the last freed count received leave room for a maximum frame
in the near end's buffer. A link may take a frame while it still sends the
one before. Its framer starts a frame only at the frame's turn, after the
TIME of the frame dispatched before it, so TIME words leave in dispatch
order and at most one SOF leaves per tick. A time set with the low bits of
the transmit time goes out just before every SOF. The content follows at one
beat per two ticks, then the EOF, the counted BB_SCs and the SENT count.

The near end stamps each SOF with local time. The time set is widened to full
width around ``stamp - measured latency``, not around the stamp alone, because
the stamp carries the arbitrary phase between the two time bases. A SOF that
arrives without a checked time set cannot be ordered by transmit time. The
model treats it as discarded, freed in turn, with its R_RDY returned. The
design keeps it as an error frame ordered by its stamp less the latency, as
the interface specification says, which frees its space in turn the same way.
A SOF that finds less than a maximum frame of room in the buffer is an error.

Markers go out on every link in one round, stamped as they leave. A sample is
``local arrival - transmit time``, and samples are compared only as signed
differences. A round is accepted when every link has a sample from that round
that agrees within the skew budget with its previous one. Offsets are then
``largest latency - own latency``, every link becomes a member, and a join
report goes back on each link with every accepted round. The far end
dispatches on a link only after its join report, and the merge grants nothing
until every enabled link has an offset.

The merge takes the earliest head by transmit time among the heads that have
reached it, and releases it once ``local time - (stamp + offset + guard) >= 0``.
The output reads one beat a tick of the oldest released frame, from the tick
after the frame is ready: done, or with ``READY`` beats written. A beat is
read only while a later beat of its frame is written or the frame is done.
A released frame whose read waits on its written beats is an error unless a
fault has cut it short. Each beat read frees a beat, and the freed count goes
back in a FREED word when it has moved ``BLOCK`` beats or the buffer is
empty. Each freed frame returns one R_RDY. Our BB_SCs carries the count of
frames sent, and the near end frees a placeholder for each frame missing
from it, behind every frame it already holds. Our BB_SCr carries the count
of R_RDYs sent and follows every R_RDY that empties the buffer. A SENT count
that is ahead of the beats written frees the difference behind every frame
held.

In the merge pipeline the top sees a head 4 to 5 cycles after the partition
changes it. The grant and the beat credits reach the partition through two
registers. The partition reads one beat a cycle of its oldest granted, ready
frame while it holds a credit, and holds back the last beat written until
the EOF. A long frame's beats are written at line rate, and it is ready with
``READY_BEATS`` of its 8 beats written. A beat passes the capture register,
the top's input register and the select register, then goes to the output
register, or to the output FIFO when the output register is held. The top
credits frames strictly in order. A frame gets at most 3 credits (the
minimum frame) before the top has seen it ready, then its beats shown
written, and the rest once it knows the length. The next frame is credited
only when the current one is fully credited, so beats from two partitions
never meet at the select.

Sizes modelled
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - messages model
     - pipeline model
   * - links, frames
     - 2, 3 (2 in the two marker runs)
     - 2, 3
   * - descriptors, heads shown
     - 3, 3
     - 3 shown
   * - receive buffer, frames
     - 6 beats, maximum frame 4, minimum 1
     - output FIFO 8
   * - transmit queue
     - 2 frames per link
     - not modelled
   * - early release
     - ready at 3 of 4 beats, one beat per two ticks
     - ready at 7 of 8 beats at line rate
   * - beat counts
     - modulo 16, FREED after 2 beats
     - not modelled
   * - time
     - 32 ticks, time set 3 bits
     - cycles, ages saturated
   * - latency, movement
     - 2 and 3 ticks, one move of 1 tick either way per link, between frames
     - not modelled
   * - stamp to head, guard
     - 1 tick, 3 ticks
     - 4 or 5 cycles, 16 cycles
   * - frame on the link
     - 2 ticks a beat, EOF 2 ticks after the last beat
     - 18 cycles (3 beats), 40 cycles (8 beats)
   * - faults
     - one per run, by class, or up to 3 output stalls
     - output held low in one burst of up to 12 cycles

In the messages model one tick stands for one movement step, so the guard of 3
is the stamp-to-head pipeline plus two links' movement. With the figures of
the specification that is 6 + 2 x 4.4 + 4 - 5 = 13.8 cycles, inside the
16-cycle guard, where 4 is the largest difference between two SOFs' lags
behind their TIME words and 5 the least spacing of two transmit times. The
model's ticks have no such lags, and its latency is that of the marker's
one message, as the design's is that of a marker's first word (*Plan*,
section Ordering, credit and skew).
The ratio of read to arrival is 2 in the messages model and 4.43 in the
design. The model's threshold of 3 of 4 beats is the smallest at which its
read never waits, as 210 of 267 is in the design (*Plan*, section Early
release and beat credit).

Left out
--------

The messages model leaves out offset updates after formation (rounds stop once
every link has joined), clock drift between the two time bases, the hold time
and due bit (releases happen as soon as they are due, so no head ages past the
hold time), the frame age limit of the truncation (a frame is truncated after
4 silent ticks), the repeat of SENT after 1,024 cycles, the link states
between a lost link and its return, frames held across a link reset (the
link comes up only with both receive buffers empty, because neither end
sends LR or LRR while its own buffer holds a frame), the gap words and
their order,
and more than one fault per run. Each marker carries its round's number, and
the next round is sent only once every marker of the last one has been
received, so the model never has to tell rounds apart. The design finds a
marker's round from its transmit time instead, and from the round's
start, which it estimates from the period and the earliest transmit time
seen, and it drops markers that belong to no round it can still evaluate
(interface specification, section Merge). The fault runs other than the two marker runs
start from the formed trunk that the clean run reaches, and the marker runs
send two frames. The repeat of FREED is modelled only in the run that loses
a FREED, where it may come at any time after the loss. The pipeline model
leaves out offsets (every link has offset 0), truncated and discarded frames,
the beat credit, and frames longer than 8 beats.

Runs
----

Every run below used ``rumur --threads 4`` and the verifier compiled with
``gcc -O2 -mcx16``, and each found no error. ``make model`` takes about 9
minutes in all.

.. list-table::
   :header-rows: 1

   * - run
     - faults
     - states
     - time (s)
   * - trunk_clean
     - none, trunk formed by markers
     - 12,072,065
     - 73
   * - trunk_stalls
     - output held for up to 3 ticks
     - 14,274,915
     - 82
   * - trunk_frames
     - one time set, SOF, beat or EOF lost
     - 14,856,002
     - 71
   * - trunk_returns
     - one R_RDY or BB_SCr lost
     - 2,615,210
     - 14
   * - trunk_corrupt
     - one frame corrupted
     - 4,889,567
     - 26
   * - trunk_counts
     - one BB_SCs or SENT lost
     - 2,867,327
     - 16
   * - trunk_freed
     - one FREED lost
     - 13,545,678
     - 81
   * - trunk_link
     - link lost in a released frame, then up again
     - 2,996,810
     - 17
   * - trunk_stale
     - one stale marker, two frames
     - 2,337,203
     - 13
   * - trunk_markers
     - one marker or join report lost, two frames
     - 3,817,889
     - 18
   * - merge_pipeline
     - output held up to 12 cycles
     - 25,910,928
     - 101

Findings
--------

#. The plan widens the 16-bit transmit time with the local stamp. The local
   stamp carries the phase between the two ends' time bases, so the widening
   must use ``stamp - measured latency``.
#. A stale marker (stamped when queued instead of when sent) makes its round
   and the next one disagree, so one bad marker delays joining by two rounds.
   With three rounds the model deadlocked before formation.
#. Markers of two rounds in flight at once were compared across rounds, and
   the trunk never formed. Rounds must be further apart than the trunk's skew
   (100 us against 4 us), and samples are matched by round.
#. With standard BB_SCs after every 2^BB_SC_N frames, a frame lost in a window
   that never fills is never recovered. A lost maximum frame then holds 2,136
   bytes in the transmitter's count for good, and the link never sends again.
   The fix is the counted BB_SCs after every EOF and the counted BB_SCr.
#. A lost join report left a link out of the trunk. The join report is
   repeated with every accepted round.
#. The top needs each head's length to hand over between partitions within
   one idle cycle. Without it, a frame longer than 3 beats that finishes on an
   idle trunk sends 3 beats, then waits 3 idle cycles for the rest of its
   credits. ``head0_beats`` and ``head1_beats`` carry it (beats written so
   far, final with ``done``). The one-idle-cycle rule is checked between
   frames that the top saw finished before the first was read, and gaps inside
   a frame only where the top had known its length for a credit loop
   (7 cycles).
#. The release bound of 9 cycles holds with the 16-cycle guard. A guard of 19
   fails it by one cycle for a minimum frame at line rate, so the guard must
   stay at or below 18 cycles.
#. Early release holds only while a frame's words arrive at line rate. A
   latency move of one tick inside a released maximum frame made the read
   wait on a beat not yet written. A PCS moves the latency only by the IDLEs
   that it adds or drops between frames, and the model now moves it only
   there. The testbench's delay line must do the same, or allow idle cycles
   inside a frame whose words it holds back.
#. With beat credit, a frame that is lost, refused or truncated keeps its
   beats in the transmitter's count for good, because the receiver never
   writes them. With the SENT count ignored (``MODEL_RESYNC=0``), one word
   lost inside a frame left its link's beats sent above its beats freed for
   good, and a lost maximum frame would block the link. The counted SENT
   after every EOF frees the missing beats behind the frames held.
#. A FREED that is lost when no more beats are freed leaves the count short
   for good, and a link that then needs room for a maximum frame never
   sends again. The FREED is repeated every 1,024 cycles while the link is
   up.
#. We had to decide what a freed beat is. A beat read behind an older frame
   still held does not make room in a circular buffer, so the freed count
   advances with the oldest beat held, and the receive buffer admits a
   frame against the same beat. The model asserts that every beat read is
   of the oldest frame of its link.
#. With ``READY_BEATS`` at 7 of 8, the smallest threshold at the pipeline
   model's scale with no margin, the last beat of a long frame was credited
   a cycle late, because the top saw the last beat written only after the
   EOF had closed the frame in the partition, and the frame had an idle
   cycle before its last beat. The model passes at 8 of 8 (ready when every
   beat is written, before the EOF). The design's threshold therefore keeps
   two beats of margin above the bare 208 (*Plan*, section Early release
   and beat credit).
#. With the beat count ignored (``MODEL_BEAT_CREDIT=0``) a link took a
   second maximum frame while the first was still unread, and the beats
   that it had outstanding passed the size of the far end's buffer. The
   stalls run holds the output for up to 3 ticks, so a slow read is also
   checked against the buffer.

Broken rules
------------

Each check was seen to fail once on a broken figure, which ``model/model.mk``
takes as a make variable. Each command stops at its first failing run.

.. list-table::
   :header-rows: 1

   * - command
     - printed
   * - ``make -f model/model.mk model-trunk MODEL_GUARD=0``
     - ``released frame 3 while frame 2 is pending``, error ``order``, in
       trunk_clean, 281,074 states, 1.5 s
   * - ``make -f model/model.mk model-trunk MODEL_READY=2``
     - ``frame 1 read overtakes its written beats at beat 2``, error
       ``early release``, in trunk_clean, 8,581 states, 0.04 s
   * - ``make -f model/model.mk model-trunk MODEL_BEAT_CREDIT=0``
     - ``invariant "buffers" failed``: link 0 has 7 beats outstanding
       against a 6-beat buffer, in trunk_clean, 395,337 states, 2.0 s
   * - ``make -f model/model.mk model-trunk MODEL_RESYNC=0``
     - ``invariant "credit returns" failed``: a word lost inside a frame
       leaves link 0's beats sent above its beats freed for good, in trunk_frames,
       23,997 states, 0.12 s
   * - ``make -f model/model.mk model-merge MODEL_READY_BEATS=7``
     - ``frame 1 beat 7 after a gap``, error ``gap inside a frame``,
       8,358,861 states, 36 s
   * - ``make -f model/model.mk model-merge MODEL_MERGE_GUARD=19``
     - ``frame 1 starts 10 cycles after its EOF``, ``release latency bound``,
       at an earlier size (8 beats, 10-cycle hold), not repeated
   * - ``make -f model/model.mk model-merge MODEL_FIFO_DEPTH=3``
     - ``gap inside a frame`` at frame 2, at an earlier size (10 beats,
       12-cycle hold), not repeated

The FIFO check did not fail at depth 6, so this size of model does not reach
the refill gap that fixes the depth. The depth of 8 is the model's passing
figure, and the counted loop of the specification (about 12) stands.

Where the design goes past the models
-------------------------------------

The models now dispatch to a link that is still sending, with TIME words in
dispatch order through the start chain, and show three heads. The design
still differs from what the models check in these points, and the
interface specification rules where the two differ:

- A link joins the merge on its own, after two agreeing rounds of its own
  samples, not when a whole round agrees.
- BB_SCr also follows every 2^BB_SC_N R_RDYs, and the counted words carry a
  check, the complement of the count in BB_SCs and the count XOR 0xA5 in
  BB_SCr, so that no single-byte error turns one into the other. The words
  of our own sets and their checks are not modelled; a lost word stands for
  any word that fails its check.
- The trunk forms when the fifth round is sent with the links that have
  joined by then, while the messages model waits for every link. A link
  that joins later changes the offsets as in a running trunk, and the model
  leaves out offset updates after formation.
- The SENT count is repeated every 1,024 cycles, and SENT is also due when
  an underrun frame's beats have been skipped. Underruns are not modelled,
  nor is a transmit frame cut short when its link goes down, whose remaining
  beats are skipped in the same way while the link is held down for the
  distributor. The model's transmitter loses such a frame whole, and its
  beat counts restart when the link comes up, which the design matches by
  holding the link down until the last beat is taken.
- The BB_SCs is repeated after 1,024 cycles without one while R_RDYs are
  outstanding, and a receiver that holds and owes nothing answers a BB_SCs
  with a BB_SCr, so that a lost last R_RDY, frame, BB_SCs or BB_SCr is made
  up with no traffic behind it. The models send neither repeat.
- The merge judges a frame's membership as of its SOF, and keeps the frames
  that a link received as a member in order after the link leaves. In the
  models no link leaves the merge, because the rounds stop once every link
  has joined.

The testbench covers the first three points (runs drift, linkdrop, credit,
backpressure and markers, whose last part forms the trunk with one link's
fibre broken) and the last two (tests lost_credit_counts, noisy_lines,
held_through_disable and frame_across_join). *Protocol cases* lists the cases for the new ones.
