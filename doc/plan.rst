Plan of the trunking port group
===============================

The trunking port group (TPG) joins four 2GFC inter-switch links of the
avionics Fibre Channel switch into one trunk. Both ends of a trunk are this
design. On the way out it takes whole frames from the switch core and sends
each one down the next link that can take it. On the way in it checks the
frames from the four links and puts them back on the switch core's stream in
the order in which the far end sent them, although the links differ in
latency by up to 4 us.

The design is closed on IHP SG13G2 at 117.6 MHz, at the slow corner (1.08 V,
125 C) with the long-life derates, as two levels. The link partition
``tpg_link`` is hardened once and placed four times as ``u_link0`` to
``u_link3``, with link 0 at the west. The top ``tpg`` holds the distributor,
the merge, the skew measurement and the registers.

What is seen at the ports and registers is specified in *Interface of the
trunking port group*, and the signals between the top and a partition in
*Partition interface*. The protocol of order, credit and skew, with its
models, is in *Protocol of order, credit and skew*. The tightened limits of
the long-life grade are tabled in *Grade limits*. This plan explains how the
design works and derives its sizes and margins. Nothing in it has been
measured yet. Memory figures are read from the kit's Liberty and LEF files,
and every other figure is an estimate that the first synthesis and placement
will correct.

Design and data flow
--------------------

Outbound, the switch core offers frames on ``sw_in_*`` as 64-bit beats of
header and payload, without CRC. The distributor ``tpg_dist`` chooses a link
for each whole frame when its first beat is taken, stamps it with the time
base as its transmit time, and passes its beats through that link's beat
register into the partition. There the beats go into a 2 KB cut-through
buffer, and the framer sends a TIME pair, the SOF, the content with a fresh
CRC and the EOF on ``linkL_tx_*``. Between frames it sends idles, R_RDY,
BB_SCs, BB_SCr and markers.

Inbound, each partition decodes the words on ``linkL_rx_*``, checks the CRC,
stamps every SOF with its local time and writes the content into its 4 KB
deskew buffer. A descriptor for each frame keeps its place in the buffer,
its length, both times, its codes and its status. The partition shows its
three oldest descriptors to the merge ``tpg_merge``, which takes the frame with
the earliest transmit time over all links, grants it once its release time
has passed, and hands out one credit for each beat. The partition reads the
granted frame out of the buffer a beat per credit, and the top passes the
beats through a 4:1 select and the output FIFO onto ``sw_out_*``.

The skew unit ``tpg_skew`` has a marker sent on every link in the same round.
Each partition reports the latency of its marker, and the skew unit turns
the latencies into an offset per link and decides which links are members of
the merge.

As an example, the switch core sends frame A and then frame B, and the
distributor gives A to link 0 and B to link 1. At the far end link 1 is 200
cycles faster than link 0, and B arrives long before A. B carries the larger
transmit time, and link 1's offset is 200 cycles. The merge holds B until the
local time has passed B's stamp plus 200 plus the guard, and by then A has
arrived on link 0 and is ordered first.

A signal that crosses a partition edge is registered on both sides, with
nothing but buffers between. Each die crossing therefore gets a whole cycle.
The one exception is the enable of a few clock gates, which some crossings
reach through a compare or an OR before any register (section Die crossings
and port budgets).

Rates and throughput
--------------------

A 2GFC link runs at 2.125 Gbaud with 8b/10b coding, which gives 212.5 MB/s
or 53.125 M words/s. At 117.6 MHz a link word comes every 2.214 cycles
(18.82 ns).

================================= ======================================== ===========
Quantity                          Derivation                               Value
================================= ======================================== ===========
Four links                        4 x 212.5 MB/s                           850 MB/s
Required, with 10% headroom       1.1 x 850 MB/s                           935 MB/s
Stream at one beat a cycle        8 bytes x 117.6 MHz                      940.8 MB/s
Maximum frame, one idle cycle     2,136 bytes / 268 cycles x 117.6 MHz     937.3 MB/s
Maximum frame, two idle cycles    2,136 bytes / 269 cycles x 117.6 MHz     933.8 MB/s
================================= ======================================== ===========

A maximum frame of 2,136 bytes takes 267 beats. With the one idle cycle that
the stream allows between frames it carries 937 MB/s, only 2 MB/s above the
935 MB/s needed, and a second idle cycle would fall below it. The merge may
therefore add nothing to the one idle cycle, also when consecutive frames
come from different partitions.

Four links at line rate cannot show this margin. A maximum frame takes 545
word times on a link (a TIME pair, SOF, 534 content words, CRC, EOF and six
idles), so the links deliver at most 850 x 2,136 / 2,180 = 832.8 MB/s of
content, above the sign-off goal of 826 MB/s (99% of the 834.3 MB/s of a
one-word TIME). Section Early release and beat credit shows how the 4 KB
buffer keeps them at that rate. The
link logic therefore keeps up with ``linkL_rx_valid`` and ``linkL_tx_ready``
high in each cycle, and the throughput run feeds the receive ports a word a
cycle. The merge and not the links then sets the rate.

Units
-----

Top ``tpg``, 21,889 cells at synthesis (the first estimate was about 12,000):

================= ===========================================================
Unit              Function
================= ===========================================================
``tpg_apb``       APB4 slave on ``apb_clk``, passing each access into the core
                  domain with a request and acknowledge handshake
``tpg_regs``      Register file on ``core_clk``: enables, BB_SC_N, guard, hold
                  time, marker period, skew limits, latencies, offsets and
                  counters
``tpg_timebase``  24-bit free-running time, sent to every partition
``tpg_dist``      Input skid buffer, link choice per frame, transmit time,
                  own frame and beat credit per link, one beat register per
                  link
``tpg_merge``     Head order by transmit time, release by stamp plus offset
                  plus guard, membership of each frame as of its SOF (times
                  of each link's last join and leave), grants, beat credits,
                  4:1 select, output FIFO
``tpg_skew``      Marker rounds at formation and every 100 us, offsets and
                  membership
================= ===========================================================

Partition ``tpg_link``, 15,909 cells at synthesis (planned at about 14,000):

==================== =========================================================
Unit                 Function
==================== =========================================================
``link_rx_decode``   Ordered sets (SOF, EOF, IDLE, R_RDY, BB_SCs, BB_SCr, NOS,
                     OLS, LR, LRR, TIME, MARKER, SENT, FREED), link state,
                     truncation
``link_rx_crc``      CRC-32 over each 32-bit word, residue check at EOF
``link_rx_write``    Assembly of 64-bit beats, SOF stamp, deskew buffer writes,
                     space and R_RDY accounting
``link_desc``        Descriptor FIFO of ``DESC_DEPTH`` entries, three oldest
                     shown to the top
``link_rx_read``     Reads granted frames from the deskew buffer, a beat per
                     credit
``link_tx_write``    Writes the distributor's beats into the cut-through buffer
``link_tx_frame``    TIME, SOF, word serialization, CRC-32, EOF, idles and the
                     ordered sets between frames, primitive sequences
``link_credit``      BB_Credit against the far end, R_RDYs received and owed,
                     BB_Credit recovery
``link_beat_credit`` Freed and sent beat counts, FREED and SENT owed, the far
                     end's freed count for the top
==================== =========================================================

The wrappers are ``tpg_clock_gate`` (``sg13g2_slgcp_1``, test enable on
``scan_en``), ``tpg_sync`` (two flops), ``tpg_reset_sync``, and one SRAM
wrapper per buffer (``link_rx_buffer``, ``link_tx_buffer``). Each SRAM
wrapper holds its two macros side by side as one 64-bit memory, with
``A_DLY`` and ``B_DLY`` tied to 1.

Memories
--------

Each partition contains four two-port macros, 16 in the design.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Macros per link
     - Organization
     - Size (um)
     - Clock to data
   * - Receive deskew, 4 KB
     - 2 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 512 x 64
     - 685.49 x 219.77
     - 6.56 ns
   * - Transmit cut-through, 2 KB
     - 2 x ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 256 x 64
     - 702.83 x 136.97
     - 5.25 ns

The clock to data times are the slow-corner Liberty values at the sharpest
clock and lightest load. The macros cover 8 x 150,650 + 8 x 96,267 um2 =
1.975 mm2.

The deskew read is the longest path of the design. Its budget at the slow
corner is as follows.

======================================================= ==========
Item                                                    ns
======================================================= ==========
Period of ``core_clk``                                  8.503
Less setup uncertainty (0.25 ns)                        8.253
Clock to data, slow corner                              6.56
The same with the 11% late derate (5% OCV, 6% aging)    7.28
Left for wire, capture setup and clock arrival          0.97
======================================================= ==========

After the capture register's setup we expect 0.3 to 0.5 ns of slack, which
leaves no room for logic in front of the capture. The read data is captured by
a register placed at the macro's pins, and the read clock must reach the macro
no later than it reaches that register. Note that the clock to data time grows
with a slower clock edge (about 6.6 ns at 0.2 ns), and the tree must keep the
edges at the deskew macros sharp. The transmit read (5.25 ns, 5.83 ns
derated) has about 2.4 ns to spare.

The signal pins of a macro lie along one long edge, and each macro is turned
to face a logic channel. The macros' hold times at their address and data
pins need padding on those nets (estimated at 0.3 ns at the fast corner and
0.6 ns at the slow aged corner), which the hold repair adds.

Ordering, credit and skew
-------------------------

Because both ends of the trunk are this design, the links carry ordered sets
of our own, each a short run of words with a check that catches every
single-byte error. A TIME pair goes out just before every SOF and carries
the low 16 bits of the frame's transmit time. A MARKER carries its own
transmit time and is sent on every link in the same round at trunk
formation and then about every 100 us. SENT and FREED carry the beat counts
of the credit.

A frame's transmit time is taken when the first word of its TIME pair leaves
the link, and the distributor lets the links send their TIME pairs strictly
in dispatch order, with a start pulse to a link and a report back of each
first TIME word taken. A
link may still be sending the tail of a long frame when it is given the next
one, so a transmit time taken at dispatch would not do: the testbench's drift
run found a frame queued about 365 cycles behind a long frame on one link
released after the next frame of another link. Transmit times are therefore
distinct and increase in dispatch order. The
merge orders the heads by transmit time, extended to 24 bits with the local
stamp, and the order stays exact however the latencies move. A head is
released once the local time has passed its stamp plus its link's offset plus
``GUARD``.

The guard follows from two frames, Y sent on link b at transmit time t and X
sent on link a at least 5 cycles later (TIME words leave the trunk in
dispatch order, at least 5 cycles apart). Each SOF lags its first TIME word
by 2 to 6 cycles, so the two lags differ by at most 4. X is released at its
stamp plus the largest measured latency less a's measured latency plus the
guard, and Y reaches the merge 6 cycles after its own stamp. Each link's
latency may have moved by a word at both ends (4.4 cycles) since it was
measured, one up and one down. X must not be released before Y is visible:

======================================================= ==========
Item                                                    Cycles
======================================================= ==========
Stamp to head, Y                                        6
Latency movement, a word at both ends of two links      8.8
Difference of the two SOF lags                          4
Less the spacing of the two transmit times              -5
Guard needed                                            13.8
======================================================= ==========

This holds because a marker's latency is taken at its first word, which is
also the word whose transmit time it carries. Taken at its third word, a
measured latency would include a lag of two words (2 to 6 cycles) that
differs between links and rounds, and the guard would need 4 cycles more,
17.8, above the reset value. The guard's reset value is 16, 2.2 cycles
above the need. It fits inside the 17.7 cycles from SOF to EOF of a minimum
frame (eight word times), and it does not delay a finished frame.

A link's offset is the largest latency of the trunk less the link's latency,
which gives the slowest link offset 0. The largest also counts a member that
leaves at the round, or was disabled since the last one, at its whole
latency, so the others' offsets fall only a round after the slowest member
leaves, which leaves the frames that it received as a member time to reach
the merge's heads. An offset saturates at 4,095, the largest that its 12
bits hold.
Latencies are compared only as signed differences within one round, because
each carries the arbitrary phase between the two ends' time bases. A link joins the merge after two rounds agree, and
the far end dispatches on it only from then. The merge starts to release
frames once every enabled link has joined, or when the fifth marker round is
sent with the links that have joined by then, so a link that is dead when the
trunk forms cannot hold up the others. It joins later like a link added to a
running trunk.

Each link advertises a BB_Credit of ``DESC_DEPTH`` and returns one R_RDY for
each frame that the merge frees. The transmitter also counts the far end's 4
KB in 64-bit beats, because every frame starts on a new beat there, and
starts a frame only while the beats sent less the beats freed, plus one
maximum frame (267 beats), fit in 512. The far end returns its count of freed
beats as they are read out (section Early release and beat credit). Lost
R_RDYs and frames are recovered with BB_SC_N, BB_SCs and BB_SCr, and the
beats of lost or truncated frames with the SENT count. An open frame that
loses its link is closed as truncated and leaves in order with
``sw_out_error`` set. A failed link cannot stall the trunk. Frames held
longer than ``HOLD_TIME`` (50 ms by default, below half the 142.7 ms range of
the time base) are discarded and counted.

The rules at the ports are stated in *Interface of the trunking port group*,
sections Dispatch, Merge and Credit. The models, what they check and what
they leave out are in *Protocol of order, credit and skew*.

Release latency and the output FIFO
-----------------------------------

When the output is free, a finished frame on the earliest link must start on
``sw_out`` within 9 cycles of its EOF word at the link port, plus its link's
offset. With the grant already held in the partition the path has eight
stages.

===== ==================================== ==========
Cycle Stage                                Level
===== ==================================== ==========
1     Link input register                  partition
2     Decode and CRC check                 partition
3     Descriptor done                      partition
4     Read issued to the deskew buffer     partition
5     Macro read and capture at its pins   partition
6     Partition output register            partition
7     Top input register                   top
8     Select and output register           top
===== ==================================== ==========

This leaves one cycle of the bound. Nothing more can be added to the path,
and the output FIFO is bypassed when it is empty.

The merge gives a beat credit only for a free slot of the output FIFO. A
credit comes back as a free slot after a loop of 9 cycles: credit register,
partition input register, read issued, macro read and capture, partition
output register, top input register, FIFO write, output, slot freed. A FIFO
of 8 entries would carry 8/9 of the rate (about 833 MB/s). We plan 12
entries, three more than the loop needs, to avoid losing rate if the RTL
adds a stage to the loop.

Early release and beat credit
-----------------------------

The first full pass released a frame's credit only after the merge had read
the whole frame out, and the far end's 4 KB holds one maximum frame in
flight. Each link then waited about 290 of every 1,204 cycles for the
previous frame's R_RDY, and maximum frames ran one way at 672 MB/s. Two
changes remove that wait without a larger buffer: a long frame is read out
before its EOF, and its beats are credited back as they are read.

**Release threshold.** A partition shows a head as ready once the frame is
done, or once 210 beats are written. A frame of B beats that is ready with w
beats written is read at one beat a cycle, and its remaining B - w beats
arrive at one beat per 4.43 cycles (two words). Both the ready indication and
each beat's credit take the same path to the read, about 7 cycles from the
word at the link port (port register, decode, buffer write, head register,
top input register, credit, partition credit register), so the read of beat i
can never come before the word that completes it. The read can only overtake
at the end of the frame, where the last beat must also wait for the EOF,
which comes two words (4.43 cycles) after it and is seen 3 cycles later.
Counted from the cycle in which beat w - 1 is complete, the last beat is read
at 7 + (B - 1) cycles at the earliest, and it can be read from 4.43 (B - w) +
4.43 + 3 cycles. Reading never waits when B + 3 >= 4.43 (B - w + 1), that is
w >= B + 1 - (B + 3) / 4.43. For B = 267 this gives 207.0, so 208 beats.
Words come every 2 or 3 cycles, which can add a cycle, and we keep two beats
(9 cycles) of margin: the threshold is 210 beats, written about 930 cycles
after the SOF arrives. A frame that reaches 210 beats has at most 57 more, so
the threshold fits every length. Frames of fewer than 210 beats are ready at
their EOF as before. A later grant, for the guard, an offset or a busy
output, only makes the read later and safer.

The release does not change the order, the guard or the 9-cycle bound,
which concern the first beat and the grant. A ready head is granted like a
done one. The top gives it credits for the beats that it has seen written,
and the partition reads a beat only while a later one is written or the
frame is done. The last beat therefore waits for the close and carries the
EOF code, the half flag and the CRC result. After such a frame the next one
can follow after two idle cycles instead of one, because its first credit
waits until the top has seen the EOF. At line rate the output has about 34
cycles to spare for each maximum frame, so this costs nothing there. In the
throughput run the frames arrive faster than the merge reads them, are
complete before they are read, and keep the one idle cycle.

**Beat credit.** Both ends count 64-bit beats modulo 2^16 from the moment
the link comes up. The distributor counts the beats that it gives a link
(S) and keeps the last freed count that the link's partition has received
(F). It makes the link eligible only while S - F, as a signed number, is at
most 245, so that a maximum frame of 267 beats fits in 512. The receiver
advances F with the oldest beat still held, beat by beat as a frame is read
out, and sends it in a FREED pair when it has moved 32 beats since the last
one, when it has moved at all and the buffer is empty, and at least every
1,024 cycles while the link is up. The distributor's per-link FIFOs of
frame lengths are no longer needed, and an R_RDY returns a frame credit
only.

The block of 32 beats (one FREED pair for every 64 content words received)
is small against the 245 beats of slack, so credit comes back with at most
31 beats still unreported, and the pairs fit in
the gaps of a link that carries frames both ways. A maximum frame needs
only 22 of its beats freed before the next one fits, and the first FREED
covers them.

A frame that is lost, refused or truncated was counted in S but was never
all written at the far end, so F alone would never catch up with S. The
model showed that one lost maximum frame then blocks its link for good, as
the frame count did before the counted BB_SCs. The transmitter therefore
sends its own count of finished frames' beats in a SENT pair after every
EOF, and the receiver frees the beats that it never saw behind the frames
that it holds. A lost FREED or SENT costs nothing but time, because the
next one, at the latest the repeat after 1,024 cycles, carries the total.

**Credit loop.** The table follows one maximum frame on a link of one-way
latency L cycles, from the moment the PCS takes the first word of its TIME
pair at the far end.

============================================== =================================
Event                                          Cycles after the first TIME word
============================================== =================================
Beat 209 complete at the near link port        422 words x 2.214 + L = 934 + L
Head ready, seen by the top                    939 + L
First beat read (grant held, output free)      941 + L
Beat 31 read, F has moved 32 beats             972 + L
FREED owed (position, count and flag)          975 + L
First FREED word taken by the near PCS         about 978 + L
``link_freed`` at the top (second word, port   about 986 + 2L
register, decode, count, port copy, top input
register)
Eligible, first beat taken, dispatched         about 989 + 2L
TIME pair of the next frame taken (start       about 993 + 2L to 999 + 2L
chain of 4 cycles, then the PCS's word slots)
Earliest next TIME pair on the link            545 words x 2.214 = 1,206
============================================== =================================

The next frame keeps the line full while 999 + 2L <= 1,206, a one-way
latency of up to about 103 cycles (0.88 us). The bench's line-rate run
uses 50 cycles on every link, so the credit is back at about 1,099 cycles,
107 cycles early, and four links carry 832.8 MB/s. Twice the latency,
about 100 cycles, is the only part of the loop that depends on the link.

With 4 us of skew the slowest link is 470 cycles behind the fastest. Take
50 and 520 cycles. On the fast link (offset 470) the frame is due
stamp + 470 + 16, about 490 cycles after its SOF, long before it is ready
at about 935, so the offset alone delays nothing. On the slow link (offset
0) the credit returns at about 999 + 1,040 = 2,039 cycles, so that link
carries a maximum frame every 2,039 cycles, 59% of line rate, when the far
end reads each frame out as soon as it is ready. Counting that
alone, three links at 50 cycles and one at 520 would carry
(3 + 0.59) / 4 x 832.8 = 748 MB/s. The merge costs more, because it outputs
in transmit order. A fast link's frame sent just after a frame of the slow
link is read only after that frame, which arrives 470 cycles later and is
read out as its words arrive, so the fast frame's first FREED, and the fast
link's next frame, come about as much later. Stepping the loop frame by
frame with round-robin dispatch gives about 620 MB/s on the trunk, and
other models of the output order give up to about 665 MB/s. A longer link
needs a larger buffer, and this is a limit of the 4 KB buffer.

With frames in both directions the FREED pair can only leave in a gap of
the reverse frames, which come every 1,206 cycles at line rate. A FREED
that falls due in such a gap goes before its TIME and so keeps the gap open
(interface specification, section Frames on a link), and a direction that
waits for its credit leaves a long gap for the other's FREED. The two
directions therefore settle into a phase in which each one's FREED leaves
at the end of the other's gap. Stepping the two loops frame by frame at 50
cycles of latency gives a maximum frame about every 1,263 cycles in each
direction, about 95% of line rate, from any starting phase, against 43% to
68% with the credit returned per frame.

**Ordered sets.** The TIME word's 4-bit check let through about 6% of
single-byte errors in T1 and T0, and a frame then left with a wrong time
and good status. The MARKER's check did not cover the membership bit. Every
word of our own sets now carries one payload byte and its check byte, the
payload XOR 0x5A, and the MARKER's first check byte also takes in m. A set
counts only when its words come as consecutive valid words. A first try
repeated the data bytes complemented in a second word, but a single byte in
error could then turn one of our words whose data bytes happened to be
complements into a BB_SCs or BB_SCr, or a TIME word with both bytes 0x4A
into an R_RDY, and give a false recovery or frame credit. With one payload
byte a word, the data bytes of our words differ by 0x5A or 0xDA, and those
of the Fibre Channel words are equal or complements, so no single byte
turns one kind into the other.

BB_SCs and BB_SCr themselves differed only in their code byte, with the
complement as the check of both, so one byte in error turned one into the
other and gave a false recovery (frame credit taken back, and frames later
refused). BB_SCr now carries nn XOR 0xA5 as its check. Every pair of word
kinds on the link then differs both in the code byte and in the XOR of the
two data bytes (0x00 for IDLE, R_RDY, SOF and EOF, 0xFF for BB_SCs, 0xA5
for BB_SCr, 0x5A or 0xDA for ours), and one byte in error changes only
one of the two (interface specification, section Ordered sets).

TIME, SENT and FREED take two words and MARKER three. The cost is one word
for every frame (the second TIME word), 0.2% of a maximum frame, so four
links carry 832.8 MB/s of maximum frames against the 826 MB/s goal, and
300 MB/s of minimum frames (17 word times each). A marker round every
100 us adds three words on each link, well under 0.1%. SENT goes in the six
words of the gap after each EOF with the BB_SCs, so with frames in one
direction the gap does not grow. Everything due goes before the next TIME,
so the gap grows when the link's own receiver owes its R_RDY, FREED and
BB_SCr there too, as with frames in both directions or in loopback. Minimum
frames then have gaps of seven words and run at 283 MB/s (18 word times),
and a marker in such a gap makes it ten. The latency of a marker is taken
at its first word, the word whose transmit time it carries, and counts once
the third word checks (section Ordering, credit and skew). Four links of
minimum frames need a TIME pair every 9.41 cycles on average. The start
chain passes 4 registers, and the TIME then waits behind the word already
in the framer's output stage, so it is taken 7 to 9 cycles after the
previous link's.

Descriptors per link
--------------------

``DESC_DEPTH`` is planned at 32, and any value from 16 to 48 is accepted
after the first synthesis. The descriptors must hold the frames that a fast
link receives while the matching frames of the slowest link are still on
their way, and they set the skew that the trunk can absorb.

A minimum frame takes 15 word times on a link at line rate (SOF, six header
words, CRC, EOF and six idles), 15 x 18.82 ns = 282 ns. Then 32 descriptors
hold 32 x 282 ns = 9.0 us of skew, and 16 hold 4.5 us. The trunk needs 4 us
(``SKEW_MAX``, below). Our TIME pair makes a minimum frame 17
word times, which only lengthens the cover to 10.2 and 5.1 us. The deskew
buffer never limits this, because 32 minimum frames take 768 of its 4,096
bytes, and 4 us of maximum frames take 850.

``SKEW_MAX`` must admit a link that is exactly 4 us (470.4 cycles) slower
than the fastest in every round, although each measured latency can be off
its true value. Each latency moves by up to a word at both ends of its link
(4.4 cycles), so the difference of two moves by up to 8.9 cycles. Each
latency is a whole number of cycles (up to 1 cycle off on each link), and
the markers of one round can leave up to a maximum frame apart, over which
the time bases drift by up to 0.3 cycles (200 ppm of 1,206 cycles). That
gives 470.4 + 8.9 + 2 + 0.3 = 481.6 cycles, and the reset value is 482. With
the latency taken at a marker's first word, no lag of the marker's own words
enters the figure.

An entry holds about 75 bits (start 9, length 9, stamp 24, transmit time 24,
codes 6, status 3), about 160 cells with its share of the read multiplexer.

The first syntheses of the partition (``make flow-synth-tpg_link``, RTL of
commit ed8d217 with the package's ``DESC_DEPTH`` changed in a copy) gave the
counts below. We chose 44, which comes nearest the planned 14,000 cells. It
covers 44 x 17 x 18.82 ns = 14.1 us of skew, well above the 4 us that the
trunk needs.

=============== ========= ========= =========================================
``DESC_DEPTH``  Cells     Registers Note
=============== ========= ========= =========================================
32              11,798    4,089     planned value
40              13,350    4,692
44              13,998    4,992     chosen
=============== ========= ========= =========================================

The top, synthesized with the partition as a black box at ``DESC_DEPTH`` 44,
has 20,656 cells and 5,931 registers, against about 12,000 planned. Most of
the difference is function that the plan's count did not foresee: the
distributor's per-link FIFOs of outstanding frame lengths for the byte
credit (4 x 44 entries of 9 bits), the merge's output FIFO of 12 beats, and
the registers on both sides of every partition signal (about 1,100 at the
top). The top is therefore about 70% over its planned size. Nothing was cut
or added to move it toward the plan.

At the RTL of commit 4697251 (three visible descriptors, counted BB_SC, the
TIME-word start chain) synthesis gives 14,090 cells and 4,754 registers in the
partition and 22,017 cells and 6,301 registers at the top, 78,377 cells in
all against the requirements' about 68,000. After scan and placement repair
the partition holds 20,571 cells and the top 27,854. The clock gating for idle
power (section Power) adds 195 cells to the partition and 256 to the top at
synthesis, and placement then gives 20,745 and 28,278.

Early release and beat credit (section Early release and beat credit) took
the partition to 15,959 cells at synthesis. Two trims serve no function that
the design keeps: the receiver counts the beats freed since the last FREED
in a count that stops at 32, instead of keeping the 16-bit count last
reported, and it no longer passes over beats held from before the link came
up, since the link now comes up only with an empty buffer. The marker's
arrival register (24 bits) is new. Without the distributor's FIFOs of frame
lengths, and with the root gates and the skew unit's rounds matched by
transmit time, the final RTL synthesizes at 15,746 cells and 4,987
registers in the partition and 20,244 cells and 4,895 registers at the top,
83,228 cells in all against the requirements' about 68,000. The top's count
above is that measured figure. After scan, the clock trees and repair, the
routed partition holds 26,972 cells (61.7% of its frozen outline, 910.39 by
1,897.56 um) and the top 31,985, fill and decap cells left out. Nothing was
cut or added to move either count toward the plan.

The repairs after release 1.0 (the CRC's bit order, the repeated BB_SCs,
membership per frame, marker rounds that lock again) take the partition to
15,909 cells and 5,024 registers and the top to 21,613 cells and 5,092
registers at synthesis (the flow's count), 85,249 in all. Most of the top's
growth is the merge's time of each link's last join and leave, with the
compares against every head's stamp.

The round rules of release 1.2 (empty rounds missed from the second in a
row, a round's start from its earliest marker after a skipped round or a
``MARKER_PERIOD`` write, and markers past the window that prove the start
early) take the top to 22,181 cells and 5,147 registers at synthesis (the
flow's count), 85,817 in all with the partition unchanged. The skew unit's
slots now keep each marker's transmit time, so the pick needs no
subtraction.

Release 1.3 tells a marker past the window by its link instead of by its
distance from the round's latest marker, which takes that register and its
subtraction out of the skew unit: the top has 21,810 cells and 5,124
registers at synthesis (the flow's count), 85,446 in all.

Release 1.4 keeps the members set at the last evaluation, so that a member
that leaves still counts in the largest latency, in four registers, and
carries their bit down the evaluation's pipeline in two more: the top has
21,796 cells and 5,130 registers at synthesis (the flow's count), 85,432 in
all.

Release 1.6 counts a leaving member at its whole distance above the
smallest latency, so the largest latency is kept in 13 bits and each
offset saturates at 4,095: the top has 21,889 cells and 5,131 registers at
synthesis (the flow's count), 85,525 in all.

Clocks
------

``core_clk`` (117.6 MHz, 8.503 ns) runs the whole design except the APB
slave, which runs on ``apb_clk`` (50 MHz, asynchronous). The two
domains meet only in the request and acknowledge handshake of ``tpg_apb``
and in the reset synchronizers.

``core_clk`` enters at the north centre of the die. Right beside the die's
clock pin stand four root gates (``tpg_clock_gate``), one for each
partition, and an H tree on Metal4 and Metal5 at double width and double
spacing takes each gate's output to its partition's clock pin. A
partition's clock pin sits at the north end of its side lane, east of the
macro column. Because the four partitions are placed in the same
orientation 940.4 um apart, the pins are evenly spaced, and the die's clock
pin stands over the middle of the four. The four arms have the same length
and the same gate, so they stay balanced. The band's registers hang on a tap
of their own below the root, ahead of the gates, and each top unit's clock
gate sits below that tap among the registers that it clocks.

A root gate stops its partition while the link is disabled and the
partition holds no work, and the link's transmit port keeps presenting OLS
meanwhile (*Interface of the trunking port group*, section Stopped links;
*Partition interface*, section Root gate). Its enable is a register in the
band, ORed with the core reset from our reset synchronizer and with
``scan_mode``. The register is to be placed next to the gates, to keep the enable path
short. The band's registers are balanced to the partitions' leaves, so this
register launches about 4 ns after the gate's clock pin sees the edge. With
its clock to output, the OR and the wire, that leaves about 2.8 ns of slack
at the gate's enable (estimate). The top units keep their own gates below the tap rather than at
the root, because the time base, the skew rounds, the request synchronizer
and the registers that take the partitions' status run in every cycle.

Note that the root gates save nothing in the idle case in which the power
target is measured, because every link is then enabled and carries idles.
They serve a link that is left disabled for a long time.

Inside a partition no layer is free over the macros. They block Metal1 to
Metal4, their supply pins run upright on Metal4, and the Metal5 straps of the
grid cross them. The trunk therefore runs down the side lane on Metal4 at
double width and spacing, and branches on Metal5 into the logic bands between
the macros, where Metal5 carries no straps.

=============================================== =================== ===========
Part of the tree                                Layers              Insertion
=============================================== =================== ===========
Die pin to the root gates                       Metal4, Metal5      0.1 ns
Root gate                                                           0.3 ns
Gate output, H tree arm to the partition pin    Metal4, Metal5      1.4 ns
Partition pin, lane trunk, branches, leaves     Metal4, Metal5      2.5 ns
Margin                                                              0.8 ns
Budget through both levels                                          5.1 ns
=============================================== =================== ===========

The insertion figures per level are estimates. The gate's 0.3 ns is that of
one ``sg13g2_slgcp_1`` driving the first trunk buffer at the slow corner with
the aged derate. The layout without the gates measured 3.533 ns through both
levels, so about 3.8 ns is expected with them. The skew limit is 0.7 ns over
the registers and macro clock pins of both levels, which include the
``A_CLK`` and ``B_CLK`` pins of the 16 macros (32 pins). The registers of the
top are balanced against the partition's leaves, at about 4 ns, and not
against the partition pins, to keep a crossing within the skew limit. The
sign-off command counts only a level's registers in its insertion and skew
figures, and the figures through both levels come from our flat timing
script.

``apb_clk`` gets a small tree at the west end of the top band, with the
default wiring rules.

Resets
------

Each domain has an active-low reset (``core_rst_n``, ``apb_rst_n``) that
asserts asynchronously and is released through a two-flop synchronizer. The
registers live in the core domain, and a reset of the APB domain alone aborts
the access in flight and leaves the configuration and the traffic alone. A
reset of the core domain alone loses every frame in flight, holds
``sw_in_ready``, ``sw_out_valid`` and every ``linkL_tx_valid`` low, and
completes APB accesses with ``apb_pslverr`` and no effect. Both cases, and
the first cycle after each reset ends, are stated in *Interface of the
trunking port group*, section Resets.

Power
-----

Idle power may be at most 15% of full-load standard-cell power, measured with
the links carrying only idles and the switch core quiet. Every unit that moves
frames sits behind a clock gate that only frame activity opens, and registers
that hold a value for long stretches are clocked only when it changes.

============================================================ =====================================
Logic                                                        Clock
============================================================ =====================================
Whole partition                                              root gate, open while its link is
                                                             enabled or holds work
Descriptor entries                                           gated, open on their write
Receive write path                                           gated, open while a frame is open
Transmit write path and framer data path                     gated, open while a frame is queued
Transmit edge registers of the beat fields                   gated, open in all four partitions
                                                             while the distributor holds or takes
                                                             a beat (``dist_ahead``)
Framer output and skid registers                             gated, open when one of them would
                                                             change
Framer time and turn age                                     gated, open while a frame is queued,
                                                             a marker is due or a turn is open
Receive port register                                        gated, open for a word that differs
                                                             from the one held
Credit logic                                                 gated, open on every credit event,
                                                             while a count moves and while the
                                                             link is down
Partition copies of enable, membership and ``BB_SC_N``       gated, open when the top's value
                                                             differs
Merge and distributor                                        gated, open while frames are held
Distributor skid buffer                                      gated, open with each beat
Register file                                                gated, open around an access, each
                                                             counter on its event or clear
High 16 bits of the time base and of its copies              gated, open on a carry out of the
                                                             low byte
Silence count                                                gated, open while it moves
Low bytes of the time, link state, decoders' classification, free-running
partition status at the top, skew rounds
============================================================ =====================================

On an idle link only the last row runs, and the SRAMs are not enabled. The
ratio will be measured from the workload run's full-load and idle windows.

The distributor sends the same ``dist_ahead`` to every link, from one
register that is set while it holds or takes a beat. The edge gates of all
four partitions therefore open for each beat, whichever link takes it, and
stay open while a frame stalls in mid-frame. This costs power only under load
and does not change what a partition writes, because the fields are used
only with a beat's ``dist_valid``.

The static IR drop limit is 3% of the supply, shared out as 1.5% in each
level. The partition's cells draw their current through the partition grid
(Metal1 rails, Metal5 straps over the macros, TopMetal1 straps) from its
TopMetal1 supply pins, and the same current reaches those pins through the
top's grid (TopMetal1 and TopMetal2) from the die's supply. The two drops are
in series, so they add, and each level is signed off alone against its half.

Floorplan
---------

The die is sized from the placed areas at the 52% utilization target and a
5:3 outline (run records *Outline at 5:3* and *Outline at the final
descriptor depth*).

=========================================== ===================================
Item                                        Figure
=========================================== ===================================
Four partitions, 4 x (443,352 + 493,834)    3.749 mm2 (cells placed, macros)
Top cells, placed                           0.641 mm2
Area at 52%                                 4.390 / 0.52 = 8.44 mm2
Width and height at 5:3                     3,751 x 2,251 um
Die                                         3,760 x 2,254 um = 8.48 mm2
Flat utilization, placed                    52.2%
=========================================== ===================================

These areas come from the outline run, on the RTL before the clock gating for
idle power. The gated RTL places at 451,025 um2 of cells in a partition and
644,747 um2 at the top (rows ``idle_power`` of the table of runs), about 52.5%
flat. That is inside the floorplan check's tolerance of 2 points, so the
outline stands.

The plan first estimated 1.5 mm2 of cells and a die of 3,350 x 2,010 um. The
layouts placed 4.39 mm2 in all, because scan flops, repair buffers and the
reset trees add about 40% to the synthesized cell area, the top came out
larger than planned, and the partition grew with 44 descriptors and a third
visible head.

The 52% is the flat figure, all cells and macros over the core area, and is
measured by our utilization script. The sign-off command counts a partition
as a macro at the top and reads much higher there, and a partition reads
about 55% of its own area, which is expected.

The four partitions stand in a row along the south edge, link 0 at the west.
A partition is the transmit macro's width plus a 200 um side lane and its
core margins, 702.83 + 200 + 7.56 = 910.4 um, and 1,897.6 um high. The row
takes 4 x 910.4 + 3 x 30 = 3,731.6 um, with 30 um channels between the
partitions. Below the row a 30 um strip holds the top's buffers for the link
ports. Above it the top band is sized for the top's cells at 60% in whole
rows (287 um), plus a 30 um channel along the partitions' north edges, where
the 64-bit buses to and from each partition enter. ``tpg_dist`` and
``tpg_merge`` sit in the middle of the band under the stream pins, and
``tpg_apb`` and ``tpg_regs`` at its west end by the APB pins.

Inside a partition the macros form a column on the west with the side lane
on the east. The lane holds the clock trunk and the vertical buses between
the bands. From north to south the bands are: the top-interface registers;
the receive buffer's low half in R0, its pins facing south into the receive
channel; the receive channel (descriptors, write assembly, read port and
read capture); the receive buffer's high half in MX, facing north into the
channel; the transmit buffer's low half in R0; the transmit channel
(cut-through ports, framer, CRC generation); the transmit buffer's high half
in MX; and the link band (link registers, decode, CRC check, credit) on the
south edge. The channels' heights follow the units' placed areas and are set
in the partition's floorplan settings.

The pins are placed by edge.

========== ===================== ================================================
Level      Edge                  Pins
========== ===================== ================================================
die        south                 ``linkL_*``, under partition L
die        north, centre         ``sw_in_*``, ``sw_out_*``, ``core_clk``
die        west                  ``apb_p*``, ``scan_*``, ``apb_clk``, the resets
partition  south                 Link port, over the die's link ports
partition  north                 Signals to and from the top
partition  north end of the lane ``core_clk``
========== ===================== ================================================

A partition has 75 link pins on its 910 um south edge and about 375 pins on
its north edge, well within the 0.96 um pin pitch. The die has 300 link pins
on the south edge, 152 stream and clock pins at the north centre and about
135 pins on the west edge.

The partition grid is Metal1 rails, Metal5 straps across the macros' Metal4
supply pins, and TopMetal1 straps, which are the partition's supply pins. The
top grid is TopMetal1 and TopMetal2 and reaches the partitions from
TopMetal2. Signals are routed on Metal1 to Metal5.

Die crossings and port budgets
------------------------------

Each crossing between the top and a partition runs from a register on one
side to a register on the other and gets a whole cycle, 8.25 ns after
uncertainty or about 7.4 ns before the 11% derate. The longest crossings, from
``u_link0`` and ``u_link3`` to the merge in the middle of the top band, are up
to about 2 mm of buffered wire. The distributor's beats fan out to all four
partitions in the same way, through one beat register per link.

At the slow corner with the aged derate, a crossing takes about 0.6 ns from
clock to output, 1.9 ns for 2 mm of wire buffered every 300 um, 0.2 ns of
setup and up to 0.7 ns of skew between the levels, 3.4 ns in all (estimates).
The wire lies in the top, because the partition's interface registers sit
beside its north pins. The partition's port budgets, which are ours and not
the specification's, give the outside 5.0 ns and keep 1.6 ns of that for
detours. The partition's link port gets the specification's 3.0 ns plus the
strip buffer and the skew, 4.0 ns, and every partition port gets 20 ns in
``shift``.

The port budgets count from the mean clock arrival at the port registers, so
the insertion delay does not use them up.

========================= ===== ========= ======== ============= ===========
Ports                     Edge  Mode      Period   Outside delay Left inside
========================= ===== ========= ======== ============= ===========
``linkL_*``               south ``func``  8.503 ns 3.0 ns        5.25 ns
``sw_in_*``, ``sw_out_*`` north ``func``  8.503 ns 4.3 ns        3.95 ns
``apb_p*``                west  ``func``  20 ns    8.0 ns        11.75 ns
every port                all   ``shift`` 40 ns    16.0 ns       23.75 ns
========================= ===== ========= ======== ============= ===========

The stream ports have the smallest budget, and each of them is registered
next to its pin: the distributor's skid buffer drives ``sw_in_ready``, and
the merge's output register drives ``sw_out_*``. Every port is driven by
``sg13g2_buf_4`` and loaded with 10 fF in every mode.

Six clock gates take their enable from a crossing or a die port through a
little logic, ahead of any register, because the registers behind them must
load in the cycle in which the value arrives. The values themselves are still
registered at the edge, and only the gates' enables see the ports.

========================== ========= =============================== ==============================
Gate                       Level     Enable fed by                   Logic ahead of the gate
========================== ========= =============================== ==============================
Skew unit's latencies      top       ``link_marker_valid`` of the    OR of the four, with no
                                     four partitions                 register at the top
Time copy, high 16 bits    partition ``top_time[23:8]``              16-bit compare with the copy
Configuration copies       partition ``top_enable``, ``top_member``, 6-bit compare with the copies
                                     ``top_bb_sc_n``
Distributor skid buffer    top       ``sw_in_valid``                 AND with ``sw_in_ready``
Decoder port register      partition ``link_rx_valid``,              36-bit compare with the held
                                     ``link_rx_data``,               word
                                     ``link_rx_ctrl``
Framer output stage        partition ``link_tx_ready``               the output stage's load
                                                                     condition
========================== ========= =============================== ==============================

Each of these enables was timed at the slow corner on the placed levels, with
ideal clocks, against the port budgets above. The run record *Idle power*,
section Enable timing, gives their slacks. The skew unit's enable is not
listed there, and it has at least the placed top's worst setup slack, which
the record also gives.

Scan
----

Scan flops replace every flop after the floorplan, and the chains are
stitched by location after a first placement. There are 20 chains, with
``scan_in[19:0]`` and ``scan_out[19:0]`` on the west edge.

=========== ========================= ===========
Chains      Location                  Clock
=========== ========================= ===========
4L to 4L+3  partition L               ``core_clk``
16 to 18    top, core domain          ``core_clk``
19          top, APB domain           ``apb_clk``
=========== ========================= ===========

No chain mixes clocks or ends on the first stage of a synchronizer. In
``shift`` mode both clocks run at 25 MHz with ``scan_en`` high, ``scan_mode``
bypasses the reset synchronizers, and every clock gate is open through its
test enable.

Verification
------------

The specification and a reference model come before the RTL. The protocol of
order, credit and skew is model-checked in Murphi before the merge and
distributor RTL is written, with one model of the messages and one of the
merge pipeline cycle by cycle. Each counterexample becomes a testbench run.

The top-level testbench is self-checking and is written from the
specification by someone other than the RTL's author. Its workload run feeds
the receive ports a word a cycle, prints ``FIGURE merge_mbytes_per_s`` (at
least 935) and ``FIGURE merge_latency_cycles`` (at most 9), and marks a
full-load window and an idle window for the power run. The cases that the
design review raised each have a run of their own, listed in *Design review*.

Beyond the sign-off command, our own scripts cover a scan shift simulation
through every chain, a four-state simulation in which no control output is
unknown after reset, flat timing across the hierarchy, the flat utilization
and the idle power ratio.
