Ordering, credit and skew protocol
==================================

The trunk's order, credit and skew rules were model-checked in Murphi before
the merge and distributor RTL was written. ``make model`` runs both models
(``model/model.mk``). This section is part of the specification and gives the
protocol as the models check it.

Protocol as modelled
--------------------

The far end dispatches each frame to the next link in round-robin order that
has joined, has BB_Credit, is not sending, and whose unreleased bytes plus one
maximum frame fit the near end's 4 KB. At most one SOF leaves per cycle, so
transmit times are distinct and increase in dispatch order. A time set with the
low bits of the transmit time goes out just before every SOF.

The near end stamps each SOF with local time. The time set is widened to full
width around ``stamp - measured latency``, not around the stamp alone, because
the stamp carries the arbitrary phase between the two time bases. A SOF that
arrives without a checked time set cannot be ordered by transmit time. The
model treats it as discarded, freed in turn, with its R_RDY returned. The
design keeps it as an error frame ordered by its stamp less the latency, as
the interface specification says, which frees its space in turn the same way.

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
Each freed frame returns one R_RDY. Our BB_SCs carries the count of frames sent
and takes an idle slot after every EOF. The near end frees a placeholder for
each frame missing from that count, behind every frame it already holds. Our
BB_SCr carries the count of R_RDYs sent and follows every R_RDY that empties
the buffer.

In the merge pipeline the top sees a head 4 to 5 cycles after the partition
changes it. The grant and the beat credits reach the partition through two
registers. The partition reads one beat a cycle of its oldest granted, finished
frame while it holds a credit. A beat passes the capture register, the top's
input register and the select register, then goes to the output register, or
to the output FIFO when the output register is held. The top credits frames
strictly in order. A frame gets at most 3 credits (the minimum frame) before
the top has seen it finished, and the rest once it knows the length. The next
frame is credited only when the current one is fully credited, so beats from
two partitions never meet at the select.

Sizes modelled
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - messages model
     - pipeline model
   * - links, frames
     - 2, 3
     - 2, 3
   * - descriptors, buffer
     - 2, 8 units (maximum frame 5, minimum 1)
     - output FIFO 8
   * - time
     - 16 ticks, time set 3 bits
     - cycles, ages saturated
   * - latency, movement
     - 2 and 3 ticks, one move of 1 tick either way per link
     - not modelled
   * - stamp to head, guard
     - 1 tick, 3 ticks
     - 4 or 5 cycles, 16 cycles
   * - frame on the link
     - 3 ticks SOF to EOF
     - 18 cycles (3 beats), 27 cycles (8 beats)
   * - faults
     - one per run, by class
     - output held low in one burst of up to 12 cycles

In the messages model one tick stands for one movement step, so the guard of 3
is the stamp-to-head pipeline plus two links' movement. With the figures of
the specification that is 6 + 2 x 4.4 = 14.8 cycles, inside the 16-cycle guard.

Left out
--------

The messages model leaves out offset updates after formation (rounds stop once
every link has joined), clock drift between the two time bases, the hold time
and due bit (releases happen as soon as they are due, so no head ages past the
hold time), the truncation counters beyond one timeout, the distributor taking
a frame while the previous one's tail is sent, and more than one fault per run.
The pipeline model leaves out offsets (every link has offset 0), truncated and
discarded frames, and frames longer than 8 beats. Its 27-cycle receive time for
8 beats is shorter than line rate, which only moves the EOF earlier.

Runs
----

Every run below used ``rumur --threads 2`` and the verifier compiled with
``gcc -O2 -mcx16``.

.. list-table::
   :header-rows: 1

   * - run
     - faults
     - states
     - time (s)
     - result
   * - trunk_clean
     - none
     - 4,314,119
     - 56
     - no error
   * - trunk_frames
     - one time set, SOF or EOF lost
     - 23,166,529
     - 298
     - no error
   * - trunk_returns
     - one R_RDY, BB_SCr or join report lost
     - 22,647,254
     - 286
     - no error
   * - trunk_corrupt
     - one frame corrupted or one stale marker
     - 20,296,106
     - 284
     - no error
   * - trunk_markers
     - one marker or BB_SCs lost
     - 13,072,279
     - 168
     - no error
   * - merge_pipeline
     - output held up to 12 cycles
     - 18,922,675
     - 166
     - no error

trunk_frames finished within 2 s of the five-minute limit, so any addition to
that model must come with a cut elsewhere.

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

Broken rules
------------

Each check was seen to fail once on a broken figure, which ``model/model.mk``
takes as a make variable. The two pipeline runs were made at earlier sizes
(8 beats and a 10-cycle hold for the guard, 10 beats and a 12-cycle hold for
the FIFO) and have not been repeated at the final size.

.. list-table::
   :header-rows: 1

   * - command
     - printed
   * - ``make -f model/model.mk model-trunk MODEL_GUARD=0``
     - ``released frame f:3 while frame 2 is pending``, error ``order``, 357,835 states, 3 s
   * - ``make -f model/model.mk model-merge MODEL_MERGE_GUARD=19``
     - ``frame 1 starts 10 cycles after its EOF``, ``release latency bound``, 639,101 states, 5 s
   * - ``make -f model/model.mk model-merge MODEL_FIFO_DEPTH=3``
     - ``gap inside a frame`` at frame 2, 2,542,663 states, 23 s

The FIFO check did not fail at depth 6, so this size of model does not reach
the refill gap that fixes the depth. The depth of 8 is the model's passing
figure, and the counted loop of the specification (about 12) stands.

Where the design goes past the models
-------------------------------------

The models were written before the testbench found that a transmit time taken
at dispatch lets queued work on one link reorder the trunk, and before the
review of the changed plan. The design therefore differs from what the models
check in these points, and the interface specification rules where the two
differ:

- The transmit time is taken when the TIME word leaves, and TIME words leave
  in dispatch order through the distributor's start chain. The messages model
  dispatches only to a link that is not sending, so it never had queued work
  and does not model the chain.
- Each partition shows three descriptors, not two, and a credit is read in the
  cycle it arrives. The pipeline model still has two heads and the older
  credit timing.
- A link joins the merge on its own, after two agreeing rounds of its own
  samples, not when a whole round agrees.
- BB_SCr also follows every 2^BB_SC_N R_RDYs, and both counted words carry
  their complement as a check, which the models leave out.
- The trunk forms when the fifth round is sent with the links that have
  joined by then, while the messages model waits for every link. A link
  that joins later changes the offsets as in a running trunk, and the model
  leaves out offset updates after formation.

The testbench covers each of these points (runs drift, linkdrop, credit,
backpressure and markers, whose last part forms the trunk with one link's
fibre broken). The models have not been run again with any of them.
