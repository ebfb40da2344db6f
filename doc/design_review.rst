Design review
=============

The plan was reviewed before design work by reviewers who had no part in
writing it. They had only the requirements and the plan, worked concrete
cases through it step by step, and reported the faults that they could show,
each with its failing case.

The plan was fixed as the table shows. A row stays open until its test or run
exists and passes. Bench runs are named by their plusargs, and the Murphi
models are run by ``make model``. Where a run covers only part of a row's case,
the row says which part. Rows 18 to 23 come from a second reading of the plan
against the design as it then stood, and rows 24 and 25 from a review of the
clock gating for idle power, which also added the partition input
``dist_ahead``. Rows 26 to 34 come from the review of the changed plan for
early release, beat credit and the root gates.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 22 6

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - 1
     - Frames were ordered by arrival time corrected by the offset. Frame k
       leaves on link 0 in cycle 0 and frame k+1 on link 1 in cycle 8. Link 0
       then gains an idle word at both ends (+4.4 cycles) and link 1 loses
       one (-4.4), and the corrected times put k+1 first. A SOF also reaches
       its head register about 6 cycles after its stamp, and k+1 could be
       granted while k is still in that pipeline.
     - high
     - A TIME word before every SOF carries the low 16 bits of its transmit
       time. The merge orders by transmit time and releases a head once its
       stamp plus offset plus ``GUARD`` has passed. The guard covers the
       pipeline and the movement of two links. SOFs leave in dispatch order,
       one a cycle at most, with no dispatch gap.
     - ``model/trunk_messages.m`` with latency movement. Bench run
       ``+test=drift`` (opposite drift on two links).
     - passed
   * - 2
     - With a BB_Credit of 1 and maximum frames in both directions, the
       R_RDY waits up to 10.2 us for a gap in the reverse frames and a link
       runs near 62% of line rate. Minimum frames run at a quarter of line
       rate with one in flight. Link status also reaches the top 4 to 5
       cycles late, and a maximum frame sent right after a minimum one on
       the same link could go out without credit or overflow the 256-entry
       transmit buffer.
     - high
     - BB_Credit is ``DESC_DEPTH``, one R_RDY is returned per freed frame,
       and the transmitter counts the far end's 4 KB (unreleased bytes plus
       one maximum frame). Back-to-back maximum frames both ways keep one in
       flight, because two need 4,272 of the 4,096 bytes. That rate is given
       as a limit of the 4 KB buffer in *Interface of the trunking port
       group*, section Rates and limits, and is not claimed as met. The
       distributor keeps its own assigned flag and credit counts per link,
       changed in the dispatch cycle.
     - ``model/trunk_messages.m`` (no overflow). Bench run ``+test=rates``
       (minimum frames on four links, checked at 90% of line rate; maximum
       frames both ways, rate printed and checked only above 43%) and the
       credit check at every TIME word in all runs. No run sends a maximum
       frame right behind a minimum one on the same link.
     - passed in part
   * - 3
     - A link took its next frame only after its six idles and about 7
       cycles of pipeline, 40 cycles a minimum frame against 33.2 at line
       rate. A dispatch gap of 8 cycles with SOFs on word slots averaged 9.1
       cycles a frame against 8.3.
     - high
     - A link takes its next frame while it still sends the tail of the
       current one, and the framer counts the idles. With fix 1 there is no
       dispatch gap.
     - Bench run ``+test=rates`` (four links of minimum frames, each link's
       rate checked at 90%, and each TIME word checked to leave six words
       after the last EOF while frames wait).
     - passed
   * - 4
     - Several short frames are queued on one link with ``sw_out_ready``
       held low. Grant, pop, the next head back to the top and a second
       grant take about 7 cycles against 3 beats a frame, and two idle
       cycles appear between frames.
     - medium
     - Each partition shows its two oldest descriptors, and the merge grants
       the second right behind the first.
     - Bench run ``+test=backpressure`` (short frames queued on one link
       behind a held output, at most one idle cycle between them). Murphi
       model of the merge pipeline.
     - passed
   * - 5
     - Four links at one word every 2.214 cycles give at most about 835
       MB/s, below 935. The beat-credit loop is also 9 cycles, and an
       8-entry output FIFO carries 8/9 of the rate, about 833 MB/s.
     - medium
     - ``linkL_rx_valid`` and ``linkL_tx_ready`` may be high in every cycle
       and the link logic keeps up. The workload feeds the receive ports a
       word a cycle, and the merge sets the rate. The output FIFO has 12
       entries from the counted loop and is bypassed when empty, and the
       release path's eight stages are fixed in the plan.
     - Bench run ``+test=workload``, ``FIGURE merge_mbytes_per_s`` at least
       935 and ``FIGURE merge_latency_cycles`` at most 9.
     - passed
   * - 6
     - The far laser of link 1 fails 100 cycles after a SOF. No EOF or
       ordered set comes, the oldest descriptor stays open, frames on the
       other links wait, the buffers fill, R_RDYs stop, and the trunk is dead
       until reset.
     - high
     - An open frame is closed as truncated on an ordered set other than
       EOF, 16 cycles without a valid word, more than 2,136 bytes or 1,200
       cycles after its SOF. It is released in order with ``sw_out_error``
       set.
     - Bench runs ``+test=linkdrop`` (a link drops mid-frame while the others
       carry traffic) and ``+test=errors`` (an over-length frame, a dropped
       EOF).
     - passed
   * - 7
     - The marker of link 2 takes a bit error or arrives 1 ms late. The trunk
       waits for ever, or link 2 runs with offset 0 and its frames overtake
       earlier ones for the whole session. A latency also carries the phase
       between the two ends' time bases and drifts with their clocks (23,520
       cycles a second at 200 ppm), and an unsigned compare across the wrap
       gave an offset of -212 for +212.
     - high
     - Markers repeat every 100 us with their own code and check. An offset
       is taken after two rounds agree, and a link joins the merge only with
       a valid offset and tells the far end. Markers go out on every link in
       the same round, latencies are compared as signed differences within
       a round, and a joining link is measured in a round with the others.
       At formation the merge grants nothing until every enabled link has
       its offset, or the fifth round is sent (row 22).
     - Bench run ``+test=markers`` (a stale, a lost, a corrupted and a late
       marker, a lost join report, and a link that joins a running trunk).
       Markers are late by 700 cycles at most, never by 1 ms, and the far
       end's time base does not drift in that run.
     - passed in part
   * - 8
     - At a bit error rate of 1e-12 a trunk loses an R_RDY about every 17
       hours. Without recovery the link is skipped for ever, and four losses
       deadlock the trunk.
     - high
     - BB_Credit recovery with BB_SC_N, BB_SCs and BB_SCr at both ends.
       The BB_SCs is repeated after 1,024 cycles without one while R_RDYs
       are outstanding, and a receiver that holds and owes nothing answers
       it with a BB_SCr, so that a loss with no traffic behind it (the
       last R_RDYs and BB_SCr, or every word spoiled for a while) is made
       up too. A frame freed in the cycle of a down owes no R_RDY, so a
       down costs no credit.
     - Bench run ``+test=credit`` (drops R_RDYs and frames on every link,
       checks that the credit comes back) with test lost_credit_counts (the
       last R_RDYs and BB_SCr of link 0 lost), run markers with test
       noisy_lines (every word of four lines spoiled for 6,000 cycles) and
       run linkdrop with test down_at_free. The three tests failed on
       release 1.0.
     - passed
   * - 9
     - ``sw_out_ready`` is held low for 80 ms. Every head then looks 62 ms
       in the future of the 24-bit time, and a frame received later on an
       empty link looks older.
     - medium
     - Heads latch a sticky due bit. Frames held longer than ``HOLD_TIME``
       (50 ms by default, below half the 142.7 ms range) are discarded and
       counted.
     - Bench run ``+test=holdoff``, with ``HOLD_TIME`` shortened through
       its register. It covers the discard and its count. The 24-bit time
       does not wrap within a run, so the sticky due bit is not exercised.
     - passed in part
   * - 10
     - The macros block Metal1 to Metal4, their supply pins run upright on
       Metal4, and the Metal5 straps cross them. A clock trunk down the
       centre line of the partition shorts or cannot be routed.
     - high
     - The partition's clock pin is at the north end of a side lane beside
       the macros. The trunk runs down the lane on Metal4 and branches on
       Metal5 in the logic channels.
     - Trunk clock segment report (layer and width of every segment, in
       ``reports/13_trunk.rpt`` of the routed partition). Routing and DRC of
       the partition in its whole sign-off run (``runs/partition_route.rst``).
     - passed
   * - 11
     - The 52% utilization had no defined measure. The sign-off command
       reads about 64% in a partition and about 80% at the top, where the
       partitions count as macros.
     - medium
     - The 52% is the flat figure, all cells and macros over the core area,
       from our own script.
     - Utilization script on the placed and the final layouts of both
       levels (``make flow-check-tpg_link``, ``make flow-check-tpg``).
     - passed
   * - 12
     - The transmit time was taken at dispatch. A link still sending a long
       frame sent the next frame's SOF about 365 cycles after dispatch, while
       an idle link sent a later frame at once, and the 16-cycle guard did
       not cover the difference. Found by the testbench's drift run, not by
       the review.
     - high
     - The transmit time is taken when the TIME word leaves, and the links
       send their TIME words in dispatch order through a start pulse from the
       distributor and a report of each TIME word taken.
     - Bench run ``+test=drift``.
     - passed
   * - 13
     - Review of the changed plan: a link that goes down while holding frames
       that have not had their turn can leave a start pulse without a report
       (the chain stops) or report early and let a later frame overtake.
     - high
     - Exactly one report for each start pulse. A link that goes down keeps
       its unstarted frames until each has had its turn, then drops it, and
       stays down until all are dropped. A TIME word not taken within 1,300
       cycles of its turn takes the link down.
     - Bench run ``+test=linkdrop``.
     - passed
   * - 14
     - Review of the changed plan: with counted BB_SCs, a receiver that did
       not take the recovered count recovered the same lost frame again at
       every BB_SCs, and a bit error in an unchecked count gave 16 phantom
       R_RDYs.
     - high
     - The count carries its complement as a check. Counts are compared as
       signed 8-bit differences and taken over after a recovery, and a
       recovery is capped by the descriptors free or the frames outstanding.
       A frame counts at its SOF.
     - Bench run ``+test=credit`` (a lost frame, a lost maximum frame, a lost
       R_RDY, forged counts with a bad check). The 8-bit counts do not wrap
       within the run, and no case makes the recovery cap bind.
     - passed in part
   * - 15
     - Review of the changed plan: the start chain's round trip sets the rate
       of minimum frames. At 5 cycles from a SOF report to the next start
       four links fall up to 4% short of line rate, at 6 cycles up to 17%.
     - medium
     - The next start follows the report of the previous TIME word, not of
       its SOF, and the round trip is fixed at 4 cycles.
     - Bench run ``+test=rates`` (minimum frames at line rate on four links,
       checked at 90% of line rate). A round trip of 5 cycles in place of 4
       would still pass that check.
     - passed in part
   * - 16
     - Review of the changed plan: each link shows only two frames, so with
       three or more frames in a row from one link a frame shorter than 8
       beats is followed by up to 6 idle cycles.
     - medium
     - Each partition shows its three oldest descriptors, and up to three
       grants are outstanding, so the merge always sees one frame behind two
       grants.
     - Bench run ``+test=backpressure`` (twelve frames in a row from one
       link, most under 8 beats).
     - passed
   * - 17
     - Review of the changed plan: ``DESC_DEPTH`` of 44 adds about 2,200
       cells a partition, and the outline derived at 32 would reach 55.6%
       flat.
     - medium
     - ``DESC_DEPTH`` stays at 44, the value that comes nearest the planned
       14,000 cells a partition. Every entry is function (13.2 us of skew
       cover and a BB_Credit of 44). The outline is derived again from the
       next placement at 44.
     - Outline run record, utilization script on the placed layouts.
     - passed
   * - 18
     - The plan counted the far end's 4 KB in bytes. Thirty-one 60-byte
       frames count 1,860 bytes but fill 248 of the 512 beats, and a
       maximum frame after them needs 267 more.
     - high
     - The design already counted beats (a frame takes its length rounded up
       to 8 bytes) and starts a frame only while the outstanding beats plus
       267 fit in 512. The plan now says so.
     - End of bench run ``+test=credit`` (60-byte frames up to the limit,
       then a maximum frame, and a fill to exactly 512 beats).
     - passed
   * - 19
     - Maximum frames in one direction wait for the previous frame's R_RDY,
       because two of them (534 beats) do not fit the far end's 512. At the
       2GFC word rate a link then runs at 70 to 82% of line rate.
     - high
     - None in the design. Line rate for maximum frames needs about 534
       beats a link while twice the link latency plus the offset stays under
       about 900 cycles, and about 801 beats otherwise, against the two
       512x32 macros that the requirements fix. Open with the customer.
     - Bench run ``+test=line_rate`` (four links at 50 cycles of latency),
       ``FIGURE line_rate_mbytes_per_s`` as a sign-off goal of at least
       826 MB/s (99% of four full links' content). It measured 672.1 MB/s.
       With early release and beat credit (plan, section Early release
       and beat credit) and a far end modelled after the interface's
       transmitter, it measures 847.0 MB/s (run record *Early release and
       beat credit*).
     - passed
   * - 20
     - SOFs of frames on different partitions must follow one another every
       8.3 cycles for four links of minimum frames, and a time set could
       state a time that its SOF only reaches later.
     - high
     - Already so in the design: the transmit time is taken when the TIME
       word leaves and is rewritten while it waits, and the next link's turn
       follows the report of the previous TIME word, 7 to 9 cycles apart.
     - Bench run ``+test=rates`` (TIME spacing check while frames wait).
     - passed
   * - 21
     - A maximum frame for an idle link waits behind a minimum frame that
       still waits on a busy link, and its 267 beats would pass the 256
       entries of the transmit buffer.
     - high
     - Already so in the design: the distributor counts each buffer's
       entries and lowers ``sw_in_ready`` in mid-frame when none is free.
     - End of bench run ``+test=backpressure`` (both cases of the finding,
       the frames stop on ``sw_in`` after 260 and 264 beats and arrive
       intact).
     - passed
   * - 22
     - A link whose fibre is broken when the trunk forms never gets an
       offset, and the merge waited for every enabled link, so the trunk
       never formed.
     - high
     - Formation ends when every enabled link is a member, or when the
       fifth marker round is sent with the links that have joined. A link
       that joins later does so as in a running trunk. A marker request
       that a link has not acted on within 1,306 cycles is dropped, so a
       link that comes up late sends no marker in that round, and its
       late marker cannot move the receiver's estimate of the rounds'
       starts. It joins over the next two rounds.
     - End of bench run ``+test=markers`` (link 3 broken at formation, then
       mended). It failed on the design before the fix. Test
       slow_link_rounds in run resets (one link 479 cycles slower, coming
       up after the first round's request) failed on release 1.0.
     - passed
   * - 23
     - A good frame whose time set was damaged has no stated transmit time,
       and could be ordered before an older frame with good status.
     - medium
     - Already so in the design: such a frame is ordered by its SOF stamp
       less its link's latency and leaves with ``sw_out_error``. The
       interface specification now bounds that estimate at 9 cycles.
     - End of bench run ``+test=errors`` (damaged time sets on frames sent
       back to back on two links) and an order check in every run.
     - passed
   * - 24
     - Review of the clock gating and ``dist_ahead``, by working cases
       through the RTL: beat alignment, the first cycle after reset and after
       scan, ``sw_in_valid`` rising as a link is chosen, back-to-back frames,
       a stall in mid-frame, a link going down while ``dist_ahead`` is high,
       the wrap of the time base, a counter event with its clear, and the
       timing of enables fed from late ports. No functional fault was found.
     - none
     - None needed in the design. The faults that the review found in the
       documents are corrected: row 25, the gate enables fed from crossings
       and ports, the opening of the transmit edge gates in every partition,
       and the source of the floorplan's areas.
     - Every bench run, at the partition and at the top, checks every beat
       and word. The placed enable timing is in the run record *Idle power*.
       The root gates of row 25 add a gate ahead of each partition, whose
       enable is a register and whose cases are those of row 25.
     - passed
   * - 25
     - The plan put a root-level clock gate in front of each partition and
       each top unit, and counted them in its insertion budget, but the
       design had none. Added naively, a partition's gate would close on a
       disabled link that must still drop its queued frames at their turn,
       and would leave the silence count where it stopped, so a re-enabled
       link with a silent far end would send NOS at once.
     - medium
     - Each partition now has its root gate in the top. It closes only when
       the partition reports ``link_drained`` (link disabled for two cycles,
       OLS presented with valid high, no frame queued, held or open, no turn
       open, nothing owed, every pulse low) and the top has sent it nothing
       for five cycles. It opens on the enable, in either reset and in scan
       mode. A disabled link ignores received words and holds its silence
       count at zero, so its timers start from zero when it is enabled
       again. The top units keep their gates below the band's tap. The
       specification states the ports and registers of a stopped link, the
       re-enable and each reset while stopped.
     - Bench run ``+test=resets,stopped``: a link disabled in mid-traffic
       stops with OLS at its transmit port while the other links carry on,
       comes up again when enabled and carries frames, and each reset while
       it is stopped is followed by an access in the first cycle after.
       ``make check-gates`` runs the same test on the RTL with assertions
       that a stopped partition gets no clock edge and no pulse.
     - passed
   * - 26
     - A link enable is toggled while the far end holds a maximum frame. The
       far end answered OLS with LR at once, we answered LRR with an empty
       buffer, both came up, and our first maximum frame was refused there
       (more than 245 beats held) and counted nowhere.
     - high
     - Neither end sends LR or LRR, or comes up, while its own receive buffer
       holds a frame. It answers with OLS until the buffer is empty (interface
       specification, section Link states).
     - Bench run ``+test=markers,held_enable``. Link 0 is disabled and enabled
       again while its own receiver holds a granted maximum frame behind a
       held ``sw_out``. For 3,000 cycles it sends no LR, LRR or IDLE, and
       ``STATUS`` shows it down. It sends LR once the frame has left (in the cycle of its last
       beat on ``sw_out``), is up 84 cycles later and joins again, and the 12
       maximum frames sent after that all come out, with the counters right.
     - passed
   * - 27
     - BB_SCs and BB_SCr differed only in their code byte and shared the
       complement as check, so one byte in error turned one into the other and
       gave a false recovery.
     - high
     - BB_SCr carries nn XOR 0xA5 as its check. Every pair of word kinds
       differs in the code byte and in the XOR of the data bytes (section
       Ordered sets).
     - Bench run ``+test=credit,code_errors``, on all four links: the code
       byte of BB_SCs made that of BB_SCr or IDLE, of BB_SCr that of BB_SCs or
       IDLE, of IDLE and R_RDY that of BB_SCs or BB_SCr, and of the first word
       of TIME, SENT, FREED and MARKER that of BB_SCs or BB_SCr (64 words).
       None is taken for another set: every link then fills the far end with
       exactly 44 frames, and frame order, errors, latencies and counters
       check. Byte errors in every byte of our own sets are in
       ``+test=errors,set_errors``.
     - passed
   * - 28
     - With a marker's latency taken at its third word, the lag of two words
       enters the latency and differs between links, and the guard needs 17.8
       cycles against 16.
     - medium
     - The latency is taken at the marker's first word and used once the set
       checks. The guard needs 13.8 cycles (plan, section Ordering, credit and
       skew), and the bound of the estimate without TIME is now -4 to 12
       cycles.
     - Bench runs ``+test=holdoff,drift,cut_from_source`` and
       ``+test=errors,set_errors`` with the new bound.
     - passed
   * - 29
     - A frame cut by link loss or disable while its beats still come from
       sw_in either fills the transmit buffer or, skipped while the link comes
       up, leaves S at the distributor off for good.
     - medium
     - The framer skips the rest of a cut frame as after an underrun and holds
       link_up low until its last beat is taken, as it already did for frames
       not yet started. The RTL behaved so before, and the specification now
       states it (section Dispatch).
     - Bench run ``+test=holdoff,drift,cut_from_source``. Link 0 gets NOS after
       word 8 of a maximum frame whose beats still come from ``sw_in``. Its line
       is back 183 cycles and the link up again 125 cycles before the last beat
       is taken, and every ``STATUS`` read that completes before that beat (10
       reads) shows the link down. The link alone then fills the far end with
       60-byte frames to 246 to 253 beats, so the distributor's beat count is
       exact.
     - passed
   * - 30
     - SKEW_MAX reset at 470 cycles lies below 4.0 us (470.4) and below the
       measured latency differences of a link exactly 4 us slower.
     - low
     - Reset value 482, derived from 4 us, two links' latency movement,
       rounding and drift (plan, section Descriptors per link).
     - Register reset check of every run.
     - passed
   * - 31
     - A truncated frame that keeps no content word cannot appear on sw_out as
       a frame of 0 beats.
     - low
     - It is discarded, counted in DISCARDED, and its descriptor and R_RDY are
       freed as for any discard. The merge already did this, and the
       specification now states it.
     - Bench run ``+test=backpressure,early_errors,empty_frames``, on a trunk of
       link 1: a SOF followed at once by an IDLE, then a SOF followed by
       silence, each behind four held frames of 30 beats. No R_RDY leaves
       while they are held, six follow once ``sw_out`` runs, the frame never
       shows on ``sw_out``, and ``DISCARDED`` and ``TRUNCATED[1]`` count it.
     - passed
   * - 32
     - A marker request might be lost if CTRL.link_enable rises in the cycle in
       which a root gate's close is decided.
     - low
     - None needed: the close is decided only while the enable is clear, the
       enable opens the gate first, and every request follows the enable by a
       cycle. Stated in section Stopped links.
     - Bench run ``+test=rates,lost_counts,enable_race``. Link 1 is disabled
       with a granted frame held, and its enable is written again 0 to 31
       cycles after ``sw_out`` runs. Read from the top's gate signals in a
       four-state run of the test, the enable rose 0 to 21 cycles after the
       close decision in steps of one (0 is the decision cycle, 1 the cycle
       after it), and ahead of the decision in the other 9 trials. A marker
       round started in the enable's cycle in 3 trials, none of them with the
       enable in the decision cycle. In every trial the link comes up, sends a
       marker in the first round after the enable, and joins.
     - passed
   * - 33
     - Figures of the changed plan were off: the trunk rate at 4 us of skew,
       the gap and rate with frames both ways, maximum frames both ways at 50
       cycles, the root gate's enable timing, the release of a stopped
       partition after a one-cycle reset, and the credit loop.
     - medium
     - Recomputed in the plan and the interface specification: about 620 to 665
       MB/s at 4 us, gaps of 7 words and 283 MB/s of minimum frames both ways
       (10 with a marker), about 95% both ways, about 2.8 ns at the gate's
       enable, release within one cycle, and a latency limit of about 104
       cycles.
     - Bench runs line_rate and both_ways measure the rates.
     - passed in part: ``line_rate`` and ``both_ways`` measure 99.8% and
       95.4% of line rate a link. The figure at 4 us rests on estimates.
   * - 34
     - In loopback a link also carries its own receiver's R_RDY, BB_SCr and
       FREED in its gaps, ahead of TIME, so TIME came 7 or 8 words after an EOF
       where the interface said 6.
     - low
     - The interface now states the rule as the design behaves: TIME goes at
       the first gap word in which nothing else is due, after at least six.
     - Bench run ``+test=resets,stopped`` checks the gap as the interface
       now states it.
     - passed

The reviewers also recomputed the following and found them sound: the area
and outline (51.6% flat at 3,350 by 2,010 um), the partition fit and pin
counts, the deskew read path (about 0.3 to 0.5 ns left at the slow aged
corner when captured at the macro's pins), a die crossing in one cycle, the
link and stream port budgets, the IR split of 1.5% in each level, the release
path of 8 cycles, the hold padding into the macro inputs (about 0.3 ns at the
fast corner and 0.6 ns at the slow aged one), the peak of the transmit
buffer, and the cancellation of the two ends' time bases by the marker. The
idle power ratio needs a power run to judge.

Later work that changes the architecture gets the same review, and its
findings are added to this table.
