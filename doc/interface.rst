Interface of the trunking port group
====================================

The trunking port group (TPG) joins four 2GFC inter-switch links into one
trunk. On the way out it takes whole frames from the switch core's 64-bit
stream and sends each one down the next link that can take it. On the way in
it receives frames on the four links, checks them, and puts them back on the
switch core's outbound stream in the order in which the far end sent them.
Both ends of a trunk are this design, so the links carry ordered sets of our
own besides the Fibre Channel ones: a time set before every SOF, a marker
that measures each link's latency, and two counts of beats that carry the
credit of the receive buffer.

This document gives everything that can be seen at the ports and registers.
The internal structure is in the plan.

Clocks and resets
-----------------

=============== ===== ========================================================
Port            Dir   Description
=============== ===== ========================================================
``core_clk``    in    Core clock, 117.6 MHz (8.503 ns). Every port except the
                      APB bus is sampled and driven on its rising edge.
``core_rst_n``  in    Core-domain reset, active low. Asserts asynchronously,
                      released through a two-flop synchronizer.
``apb_clk``     in    APB clock, 50 MHz, asynchronous to ``core_clk``.
``apb_rst_n``   in    APB-domain reset, active low, asynchronous assert,
                      synchronous release.
``scan_en``     in    Scan shift enable. Must be low in functional operation.
``scan_mode``   in    Scan mode. Must be low in functional operation.
``scan_in``     in    20 scan chain inputs. Ignored while ``scan_en`` is low.
``scan_out``    out   20 scan chain outputs. Not meaningful in functional
                      operation.
=============== ===== ========================================================

Scan chains 0 to 15 run through the link partitions (chains 4L to 4L+3 in
link L), chains 16 to 18 through the top's core domain and chain 19 through
the APB domain. In shift mode both clocks run at 25 MHz and ``scan_mode``
bypasses the reset synchronizers and opens every clock gate.

Switch-core streams
-------------------

Both streams carry frame content only: the 24-byte header and the payload,
24 to 2,136 bytes in whole 4-byte words. The first content byte is in bits
63:56 of the first beat. A frame of N bytes takes ceil(N/8) beats, and when N
is not a multiple of 8 the last beat holds 4 bytes in bits 63:32 and has
``half`` set. CRC is not carried on the streams. SOF and EOF travel as 3-bit
codes on the first and last beat.

================= ===== ====================================================
Port              Dir   Description
================= ===== ====================================================
``sw_in_data``    in    64-bit beat
``sw_in_valid``   in    Beat valid
``sw_in_ready``   out   The TPG takes the beat when valid and ready are high
``sw_in_first``   in    First beat of a frame
``sw_in_last``    in    Last beat of a frame (a one-beat frame cannot occur)
``sw_in_half``    in    Last beat holds 4 bytes (bits 63:32)
``sw_in_sof``     in    SOF code, read on the first beat
``sw_in_eof``     in    EOF code, read on the last beat
``sw_out_data``   out   64-bit beat; bits 31:0 are zero on a half beat
``sw_out_valid``  out   Beat valid
``sw_out_ready``  in    The switch core takes the beat when valid and ready
``sw_out_first``  out   First beat of a frame
``sw_out_last``   out   Last beat of a frame
``sw_out_half``   out   Last beat holds 4 bytes
``sw_out_sof``    out   SOF code on the first beat, zero on other beats
``sw_out_eof``    out   EOF code on the last beat, zero on other beats
``sw_out_error``  out   Set on the last beat of a frame that arrived with a
                        CRC error, was truncated, or ended in EOFa
================= ===== ====================================================

The switch core must offer only frames of 24 to 2,136 bytes, and once the
first beat of a frame has been taken it keeps ``sw_in_valid`` high until the
last beat has been taken. The TPG may hold ``sw_in_ready`` low before any
beat, including in the middle of a frame. On ``sw_out`` the TPG keeps valid
and every other output stable until the beat is taken, and the switch core
may hold ``sw_out_ready`` low for any time.

=========== ======= ================ =========== ======= =================
SOF code    Name    Ordered set      EOF code    Name    Ordered set
=========== ======= ================ =========== ======= =================
0           SOFf    BC B5 58 58      0           EOFn    BC 95 D5 D5
1           SOFi1   BC B5 57 57      1           EOFt    BC 95 75 75
2           SOFn1   BC B5 37 37      2           EOFni   BC 8A D5 D5
3           SOFi2   BC B5 55 55      3           EOFa    BC 95 F5 F5
4           SOFn2   BC B5 35 35      4           EOFdt   BC 95 95 95
5           SOFi3   BC B5 56 56      5           EOFdti  BC 8A 95 95
6           SOFn3   BC B5 36 36      6           EOFrt   BC 95 99 99
7           SOFc1   BC B5 17 17      7           EOFrti  BC 8A 99 99
=========== ======= ================ =========== ======= =================

Link ports
----------

Each link L (0 to 3) has a receive and a transmit word port toward its PCS.
A word is 32 bits, bits 31:24 first on the wire, and ``ctrl`` marks each byte
that is a K character (bit 3 for bits 31:24).

===================== ===== ===============================================
Port                  Dir   Description
===================== ===== ===============================================
``linkL_rx_data``     in    Received word
``linkL_rx_ctrl``     in    K-character flag per byte
``linkL_rx_valid``    in    A word is present in this cycle
``linkL_tx_data``     out   Word to transmit
``linkL_tx_ctrl``     out   K-character flag per byte
``linkL_tx_valid``    out   A word is offered
``linkL_tx_ready``    in    The PCS takes the word when valid and ready
===================== ===== ===============================================

We assume the following of the PCS. It does 8b/10b coding, word alignment
and clock compensation. It delivers one received word in a cycle at most,
with ``rx_valid`` low in the other cycles, and it may insert or delete IDLE
words between frames, which moves a link's latency by a word time (2.214
cycles) at each end. It adjusts the running disparity of the second character
of an EOF, so the TPG transmits the forms in the tables (D21.4, D10.4) and
accepts both forms on receive (0x95 or 0xB5 in place of 0x95, 0xAA in place of
0x8A). At line rate a word is taken every 2.214 cycles on average, but the
link logic keeps up with ``rx_valid`` and ``tx_ready`` high in every cycle.

A data word has ``ctrl`` = 0000. An ordered set has ``ctrl`` = 1000 and
0xBC (K28.5) in bits 31:24. Any other ``ctrl`` value, or a K byte other
than 0xBC in bits 31:24, is a code violation.

Ordered sets
~~~~~~~~~~~~

=========== ========================================== ============================
Name        Words                                      Use
=========== ========================================== ============================
IDLE        BC 95 B5 B5                                Fill between frames
R_RDY       BC 95 4A 4A                                One receive buffer freed
BB_SCs      BC 96 nn NN                                Frames sent, count nn
BB_SCr      BC A6 nn NN                                R_RDYs sent, count nn
NOS         BC 55 BF 45                                Not operational (loss of
                                                       signal)
OLS         BC 35 8A 55                                Offline
LR          BC 49 BF 49                                Link reset
LRR         BC 35 BF 49                                Link reset response
TIME        BC E0 T1 c, BC E8 T0 c                     Transmit time of the next
                                                       SOF
MARKER      BC Dm M2 c2, BC D8 M1 c, BC DC M0 c        Latency marker
SENT        BC C4 S1 c, BC CC S0 c                     Beats of the frames sent
FREED       BC C0 F1 c, BC C8 F0 c                     Beats freed in the receive
                                                       buffer
=========== ========================================== ============================

Each set of our own is a run of consecutive words (a pair, or three words
for MARKER), and every word carries one payload byte and its check byte c,
the payload XOR 0x5A. In the first word of a MARKER the check byte is c2,
M2 XOR 0x5A XOR 0x80 when m = 1, so that it covers m. A set counts only when
its words arrive as consecutive valid words and every check holds. Otherwise
all of its words are ignored.

In BB_SCs NN is the complement of nn, and in BB_SCr it is nn XOR 0xA5, so
that the check also tells the two apart. Every word that we send or accept
between frames falls into one of these kinds, by the XOR of its two data
bytes and by its code byte (the second byte):

=========================== ================ ===========================
Kind                        Data bytes XORed Code bytes
=========================== ================ ===========================
IDLE, R_RDY, SOF, EOF       0x00             0x95, 0xB5, 0x8A, 0xAA
BB_SCs                      0xFF             0x96
BB_SCr                      0xA5             0xA6
Words of our own sets       0x5A             0xC0 to 0xE8 as above
First MARKER word, m = 1    0xDA             0xD1
=========================== ================ ===========================

Any two kinds differ both in the XOR and in the code byte. One byte in
error changes either the code byte, which leaves the XOR alone, or one data
byte, which leaves the code byte alone, so it cannot turn a word of one kind
into a valid word of another. In particular no single-byte error turns
IDLE, R_RDY, SOF, EOF or a word of ours into a BB_SCs or BB_SCr, turns one
of these two into the other, or turns either into one of the other words.
Within our own sets, an error in K28.5 or in a code byte breaks the run of
a set, and an error in a payload or check byte breaks that word's check, so
every single-byte error in a set is detected.

A TIME pair carries the low 16 bits of the next frame's transmit time, T1
in bits 15:8 and T0 in bits 7:0. The transmitter sends it as the two words
right before every SOF.

M2, M1 and M0 are bits 23:16, 15:8 and 7:0 of the transmit time of a
MARKER's first word. The second byte of the first word is 0xD0 plus m,
where m = 1 means that the sender's receiver has this link in its merge
(the link is a member at the sender).

SENT and FREED carry 16-bit counts of 64-bit beats, S1 and F1 the high
bytes and S0 and F0 the low ones. Section Credit gives their use.

Frames on a link
~~~~~~~~~~~~~~~~

A frame on a link is the TIME pair, SOF, the content words, the CRC word
and EOF, in consecutive words, with at least six words between an EOF and
the next TIME (IDLE, R_RDY, BB_SCs, BB_SCr, or a word of a MARKER, SENT or
FREED). The CRC is the Fibre Channel
CRC-32 (polynomial 0x04C11DB7, preset to all ones, complemented) over the
content in the bit order of the line: bits 31:24 of each word first, and each
byte least significant bit first. The CRC word is sent in the same order, so
it is the standard CRC-32 of the content bytes with its bytes swapped. For
example, content bytes 0x00 to 0x17 give the CRC word 96A69582. On receive
the register taken over content and CRC in the same order must hold
0xC704DD7B in the unreflected form, which is the same as recomputing the CRC
over the content and comparing it.

The transmitter regenerates the CRC. Between frames it sends IDLE, and it
inserts an R_RDY, BB_SCs, BB_SCr, MARKER, SENT or FREED in place of IDLEs
when one is due, in that order of priority: BB_SCr, BB_SCs, SENT, R_RDY,
FREED, MARKER, TIME. The words of a set always go out consecutively. None
of them is ever put inside a frame.

The TIME pair of the next frame goes out at the first word of the gap in
which nothing else is due, once at least six words have gone out since the
EOF (and once the frame has its turn, section Dispatch). Whatever is due
goes first, so the gap is exactly six words only when everything due in it
has gone out within the first six. The BB_SCs and SENT of the frame just
sent take three of them. The link's own receiver adds its R_RDY, FREED and
BB_SCr when they fall due in the gap, and a marker adds three words. In
loopback, where a link receives its own frames, a gap can therefore hold
BB_SCs, SENT, R_RDY, FREED and BB_SCr, seven words, and the TIME goes out
as the eighth word after the EOF, or the eleventh with a marker. Each
further R_RDY that is owed adds a word. Section Rates and limits gives the
effect on rates.

A receive frame is closed as truncated, and leaves the merge in order with
``sw_out_error`` set and EOF code EOFa, when any of these happens before its
EOF: an ordered set other than EOF or a code violation; 16 consecutive
cycles without ``rx_valid``; more than 2,136 content bytes (the 536th word
after SOF, counting the CRC word, is not an EOF); 1,200 cycles after its SOF.
The ordered set that truncates a frame then acts as it does between frames
(an R_RDY returns a credit, a TIME word starts the next pair).
A truncated frame keeps every content word received before the truncation
except the last one, which may be its CRC, so its last beat has ``half`` set
when an even number of words was received. A frame whose CRC
check fails, or that ends in EOFa, keeps its EOF code and leaves with
``sw_out_error`` set. A SOF that is not preceded at once by a good TIME
pair is received with ``sw_out_error`` set and is ordered by
its arrival stamp less the link's latency. Its content is kept as received
(up to the truncation point), and the outbound frame ends with the last
whole 4-byte word before the CRC. Its space is freed, and its R_RDY
returned, in its link's frame order like any other frame.

That estimate lies between 4 cycles before and 12 cycles after the frame's
transmit time. The SOF lags the first TIME word by two words, 2 to 6 cycles,
while the latency is taken at the marker's first word and has no such lag.
The latency can also have moved by a word time at each end of the link
(4.4 cycles) since the marker, and the two time bases drift apart by up to
2.4 cycles (200 ppm) over a marker period. That gives -4.8 to 12.8 cycles,
and the estimate is a whole number of cycles. Such a frame therefore leaves
after every frame sent more than 4 cycles before it and before every frame
sent more than 12 cycles after it, and its place among the other frames
sent within that window is free.

For a frame without a good time set, the latency is the value that
``LATENCY[L]`` holds when its SOF arrives. Such a frame is not discarded, and
its R_RDY goes out once it has been read out, as for any other frame.

A received frame that keeps no content word cannot be shown on ``sw_out``,
which has no frame of zero beats. This happens when its SOF is followed at
once by its EOF, by an ordered set or a code violation, or by 16 silent
cycles, or when only one word came before its EOF or truncation (that word
is taken as its CRC). Such a frame is discarded without output and counted
in ``DISCARDED`` and, if it was truncated, in ``TRUNCATED[L]``. It is
discarded once it is closed and is the oldest frame of its link that has
not been granted, and its descriptor is then freed and its R_RDY returned
as for any discarded frame. It frees no beat.

Link states
~~~~~~~~~~~

The receiver recognizes a primitive sequence (NOS, OLS, LR, LRR) after three
consecutive identical words of it. A link is up after 8 consecutive valid
words of IDLE, R_RDY, BB_SCs, BB_SCr, words of TIME, MARKER, SENT or
FREED, or frame traffic with the
transmitter sending IDLE, and goes down when a primitive sequence is
recognized, when the link is disabled, or after 256 cycles without
``rx_valid``.

================================ =============================================
Condition                        Transmitter sends
================================ =============================================
Link disabled                    OLS
256 cycles without ``rx_valid``  NOS
NOS recognized                   OLS
OLS recognized                   LR once the receive buffer is empty, OLS
                                 until then
LR recognized                    LRR once the receive buffer is empty, OLS
                                 until then
LRR recognized                   IDLE (OLS while the receive buffer holds a
                                 frame, which cannot happen after the
                                 exchange above)
otherwise                        IDLE and frames
================================ =============================================

The receive buffer is empty when it holds no frame, open or closed, that has
not been read out toward the merge or discarded. A link that is down has its
open receive frame truncated, and its held frames leave through the merge
as usual. A disabled link stops being a member at once (``STATUS`` bit 4+L
clears, ``OFFSET[L]`` reads zero, and the distributor gives it no frame),
and its held frames, the truncated one included, leave in transmit order as
section Merge gives. Neither end sends LR or LRR while its own receive buffer holds a
frame, so a link comes up only with both buffers empty. For example, if the
far end still holds a maximum frame when we re-enable a link, it answers our
OLS with OLS until that frame has been read out, then sends LR, and we
answer LRR. When the link comes up its frame credit is BB_Credit and both
beat counts of section Credit start again from zero at both ends. In
loopback (a link's transmit port wired to its own receive port) an enabled
link comes up from any state once its own buffer is empty.

A disabled link ignores every word that it receives. Its count of cycles
without ``rx_valid`` stays at zero, so the 256 cycles are counted from the
cycle in which the link is enabled again, and bit 8+L of ``STATUS`` (member
at the far end) keeps the value of the last good marker received while the
link was enabled, or 0 if the far end's rounds were found stopped while it
was enabled (section Merge).

Credit
------

Every link advertises a BB_Credit of ``DESC_DEPTH`` frames (44) and returns
one R_RDY for each received frame as its descriptor is freed: when its last
beat has been read out of the buffer toward the merge, or when it is
discarded. The R_RDY can therefore go out a few cycles before the frame's
last beat is taken on ``sw_out``. The transmitter starts a frame only with a
frame credit left. An R_RDY returns one frame credit and nothing else.

The receive buffer of 512 beats is credited in beats, with two 16-bit
counts that both ends keep from the moment the link comes up. A frame
counts its content bytes rounded up to a multiple of 8, one beat for each
beat of ``sw_in``.

- The transmitter counts the beats of every frame that it takes for the
  link (S). It starts a frame only while S less the last freed count
  received (F), taken modulo 2^16 as a signed number, is at most 245, so
  that a maximum frame (267 beats) fits in 512. A negative difference
  counts as room.
- The receiver counts as freed (F) every beat that leaves the buffer in
  buffer order: a beat counts once it and every beat before it have been
  read toward the merge or dropped with a discarded frame. A frame is read
  out in order, so its beats count one by one as they are read.
- The receiver sends F in a FREED pair whenever F has moved by 32 beats or
  more since the last FREED, when it has moved at all and the buffer holds
  no frame (none held, none open), and again if 1,024 cycles pass without a
  FREED while the link is up. A lost FREED therefore costs nothing but time,
  because the next one carries the total.
- The transmitter sends its count of the beats of every frame that it has
  finished since the link came up in a SENT pair in the gap after every EOF,
  after an underrun frame is finished, and again if 1,024 cycles pass
  without one. A frame is finished when its EOF has gone out, or, after an
  underrun, once its remaining beats have been skipped, and it counts its
  whole length either way.
- The receiver adds every frame's written beats to an accounted count A
  when the frame closes. A SENT whose count is ahead of A by d (a signed
  16-bit difference of 1 to 32,767) shows d beats that were sent but never
  written here: a lost SOF, a frame refused or truncated, a lost word. A
  becomes the SENT count at once, and F grows by d once every frame held
  when the SENT arrived has left the buffer. A difference of zero or below
  changes nothing.

A receive frame is stored only if a descriptor is free and at most 245 of
the 512 beats are held, counted from the oldest beat not yet freed. With
the counts above this never refuses a frame. The counts restart at zero at
both ends when the link comes up, and while the link is down the receiver
sends neither R_RDY nor FREED. A frame freed in the cycle in which the link
goes down is owed no R_RDY either, so every frame received after the link
comes up again returns exactly one. ``BB_SC_N`` has no effect on SENT and FREED.

BB_Credit recovery follows Fibre Channel's BB_SCs and BB_SCr, with a count,
because the standard windows cannot recover a frame lost in a window that
never fills (a lost frame then holds a frame credit for good). The count nn
is the number of frames (BB_SCs) or R_RDYs (BB_SCr) sent since the link came
up, modulo 256. NN is the check, the complement of nn in BB_SCs and nn XOR
0xA5 in BB_SCr (section Ordered sets). A word whose NN does not match is
ignored. With ``BB_SC_N`` not zero, the transmitter sends a BB_SCs in the gap
after every EOF, and again whenever 1,024 cycles pass without one while
R_RDYs are outstanding (frames sent less R_RDYs received is 1 to 127). The
receiver sends a BB_SCr after every R_RDY that empties its receive buffer,
after every 2^BB_SC_N R_RDYs, and for every BB_SCs that shows no lost frame
and arrives while its buffer is empty and it owes no R_RDY. A lost last
R_RDY, frame, BB_SCs or BB_SCr is therefore made up within about 1,100
cycles and the round trip once the line is clean, and the repeats stop once
every credit is back. A link that waits adds at most two words in 1,024
cycles, and a link that sends frames back to back adds none. ``BB_SC_N`` = 0
turns recovery off, and received BB_SCs and BB_SCr are then ignored. A frame
is counted at its SOF at both ends.

The counts are compared as signed 8-bit differences. A receiver whose own
count of frames received is below a BB_SCs count by d (1 to 127) has lost d
frames. It returns one R_RDY for each, after the R_RDYs of the frames that
it already holds, counts them in ``RECOVERED``, and sets its own count to
the BB_SCs count. The beats of such frames come back through SENT. It never
recovers more than ``DESC_DEPTH`` less the frames that it holds and the
R_RDYs that it still owes. A transmitter whose count of R_RDYs received is
below a BB_SCr count by d has lost d R_RDYs. It takes back one frame credit
for each one, never more than the frames outstanding, and sets its own count
to the BB_SCr count. A difference of zero or below recovers nothing.

Dispatch
--------

The distributor gives each whole frame from ``sw_in`` to one link. A link
is eligible when it is enabled, up, a member at both ends (its own merge
has it, and the far end's last marker had m = 1), has a frame credit and
beat credit for a maximum frame (section Credit), and its transmit buffer
holds at most 48 of its 256 beats. Among eligible links the frame goes to the first one after
the link that took the previous frame, in the order 0, 1, 2, 3. The TPG can
take the first beat or two of a frame for which no link is eligible yet,
and ``sw_in_ready`` then stays low until one is. Otherwise it is low inside
a frame only while the transmit buffer of the frame's link, or of the
previous frame's link while that frame's last beats wait for it, is full.

A frame's transmit time is the local time at which the first word of its
TIME pair is taken by the PCS. The second word and the SOF follow as the
next two words. TIME pairs leave the trunk in dispatch order: a link sends
a frame's TIME only after the first TIME word of the frame dispatched before
it, on whatever link, has been taken. Transmit times are therefore distinct
and increase in dispatch order, at least 5 cycles apart, however much work
each link still had queued when its frame was dispatched. We assume that the
PCS takes each of the next two words within 3 cycles of the one before, so
a SOF lags its transmit time by 2 to 6 cycles. The lags of two frames differ
by at most 4 cycles, less than the 5 cycles between their transmit times,
so the guard needs no allowance for them.

A link that goes down, or is disabled, in the middle of sending a frame
cuts the frame short. The distributor still passes it the rest of the
frame's beats as ``sw_in`` delivers them, and the link takes each one and
drops it, as after an underrun. The frames that it has not started wait
until each has had its turn in the dispatch order, and are then dropped in
the same way, so the frames after them go on. The link stays down for the
distributor (and takes no new frame) until the last beat of each of these
frames has been taken, even if the line comes up earlier, so that the beat
counts of both ends start from zero together and the transmit buffer never
fills with beats that will not be sent. A frame whose first TIME word is not taken within 1,300 cycles
of its turn takes its link down. The time base is a
24-bit count of ``core_clk`` cycles (wraps every 142.7 ms), and every link
of one TPG sees the same local time.

A transmit time taken at dispatch would not do. A link that is still
sending the tail of a long frame sends a new frame's SOF later than a link
that is idle, so a frame dispatched earlier could reach the far end later
than its transmit time and the guard allow, and the merge would release the
next frame ahead of it.

From SOF to EOF the transmitter sends a word in every cycle in which the
PCS takes one. A frame whose transmit buffer runs empty before its last beat
ends on the link at once with its CRC and EOFa and is counted as an
underrun, and its remaining beats are taken and dropped. A beat that is
still on its way into the framer when its word is due counts as missing
(*Partition interface*, port ``dist_valid``). This cannot happen
while the switch core keeps its no-gap rule.

Merge
-----

Each received frame is stamped with the local time of its SOF. Its
transmit time is extended to 24 bits as the value with the received low 16
bits nearest to the stamp less the link's latency. Frames are released in
increasing transmit time, compared as signed 24-bit differences.

A link's latency is the local time at which the first word of a marker
is taken at its receive port, less the marker's transmit time, modulo
2^24. It is recorded when the first word arrives and used once the third
word has arrived and the whole set checks. Markers go out on every enabled
link in the same round, when the trunk is formed (``CTRL.trunk_enable``
rises), and then each round ``MARKER_PERIOD`` cycles after the last, as the
register reads when the round falls due. A write of ``MARKER_PERIOD`` while
the trunk runs therefore takes effect from the next round sent, which goes
out the new period after the last one, or at once if that time has already
passed. A link becomes a member of the merge after two
consecutive rounds whose latencies agree within ``SKEW_TOLERANCE`` cycles,
and when its latency is at most ``SKEW_MAX`` cycles above the smallest
latency among the enabled links. At each round, a link's offset is set to
the largest latency among the links that are members after the round or were
members at some time since the round before, less its own, and at most
4,095. A link that leaves counts there with the latency of its last marker
counted in a round, however far that lies above the smallest. The slowest
member therefore has offset 0, except just after the slowest member leaves:
the round at which it leaves by missed rounds or ``SKEW_MAX``, or the first
round after it is disabled, still counts it, since frames that it received
as a member may still be on their way to the merge, and the others' offsets
fall at the round after that.
Latencies are compared only as signed differences between links of one
round. A member that has no good marker in two consecutive rounds leaves
the merge, and rounds without any marker count as given below. A member whose latency is more than ``SKEW_MAX`` above the
smallest at a round leaves the merge at that round, and rejoins by the usual
rule. A member whose latency moves by more than ``SKEW_TOLERANCE`` between
rounds stays, and its offset follows the new latency. A round evaluated
while a link is disabled counts as missed by it, also when its marker of
that round arrived before the disable. A link that is disabled and enabled
again between two evaluations can join at the next one if its marker there
agrees with the one before the disable.

The receiver tells the rounds apart by the transmit times that the markers
carry, never by when they arrive. A marker never leaves before its round
starts, but it may wait for a gap, so the receiver keeps an estimate of each
round's start. After a round with markers it predicts the next start one
``MARKER_PERIOD`` after the last. If the round's earliest marker was sent
before the prediction, or more than 1,310 cycles after it, the start is that
marker's transmit time. Otherwise the start stays at the prediction while
the round is open, and moves a quarter of the way toward that marker when
the round is evaluated. After a round skipped without markers (below), or a
write of ``MARKER_PERIOD`` at this end, the far end's schedule may have
moved, so there is no prediction, and the start is the transmit time of the
round's earliest marker.

The first marker that belongs to no round yet opens one. A later marker
counts in the open round when its transmit time lies from a quarter period
before to three quarters of a period after the round's start (signed 24-bit
differences). A marker sent later than that still counts in the round when
its link has no marker in the round yet and it lies at most 1,310 cycles
after the round's earliest marker, because a link sends one marker a round
and none later than that. A marker that counts more than 1,310 cycles after
the start shows that the start was estimated early, and the start becomes
the transmit time of the round's earliest marker. Any other marker sent
three quarters of a period or more after the start, and any second marker
of a link, belongs to a later round. It closes the open round and opens the
next one once that has been evaluated, wherever the evaluation moved the
start. If a link's marker of a round is lost, its marker of the next round
can count in this round by that rule while ``MARKER_PERIOD`` is below 2,620
cycles; the link then misses the next round in place of this one, and
markers lost on a link in two rounds with one between can then take it out
of the merge. Otherwise a marker of a round already evaluated, or of an
earlier one, is dropped, and so is its latency. If the next round then passes with no
marker, the receiver drops its estimate, and the next marker opens a round
at its own transmit time. A round is evaluated once every enabled link has a
marker in it, once a marker of a later round arrives, or ``MARKER_PERIOD``
cycles after it opened. The evaluation takes about 35 cycles, and a marker
that arrives meanwhile waits and is counted after it.

With no marker for two periods after the last round opened, and then for
each further period, a round is skipped, and the estimate moves on by a
period. The first round skipped in a row is missed by no link, because a far
end whose period is up to three times ours sends no marker in it either.
Every further one is missed by every enabled link. When the far end's rounds
stop, because its ``CTRL.trunk_enable`` falls or its core domain is reset,
every member therefore leaves four periods after the last round opened (and
about 35 cycles later, after the evaluation), and the estimate is dropped.
From then on bit 8+L of ``STATUS`` (member at the far end) reads 0 for every
enabled link L until a good marker arrives on it, and the distributor gives
no link a frame, so ``sw_in`` waits. Frames dispatched before then reach a
far end that discards them. A marker sent one and three quarter periods or
more after the last round's start skips the rounds in between, and none of
them counts as missed. A receiver locks onto the far end's rounds again
within about three rounds after any change of their schedule, such as a new
period or a time base restarted by a core reset.

A marker waits for a gap only behind the rest of a maximum frame (539 words
with its TIME pair) and the sets that go ahead of it (BB_SCr, BB_SCs, SENT,
FREED and up to 44 owed R_RDYs). Every marker of a round is therefore sent
within 1,310 cycles of the round's start while the PCS takes a word every
word time. A marker request that a link has not acted on within 1,306
cycles, because the link was down or still coming up, is dropped, and a
disabled link drops its request at once. Every marker therefore leaves
within 1,310 cycles of its round's start, or not at all. The estimated start is exact to a few cycles once one marker has
gone out without waiting since the last change of the far end's schedule, as
every marker of the first round does when both ends form the trunk together,
since no frame is dispatched before that. From then on the rule above puts
every marker in its own round when ``MARKER_PERIOD`` is at least 1,800
cycles (15.3 us), so that 1,310 cycles stay below three quarters of it. It must also be at least ``SKEW_MAX`` plus
1,400 cycles, so that the marker of a link within ``SKEW_MAX`` arrives before
its round closes. Both ends of a trunk must hold the same ``MARKER_PERIOD``.
While only one end has been written, no member leaves for it as long as
neither end's period is more than three times the other's.
A receiver that joins a running trunk may take its first
start from a marker that waited, up to 1,310 cycles late, and the rule then
holds from a period of 5,300 cycles (45 us) until a marker arrives that did
not wait. For example, with a period of 2,000 cycles, markers sent 0, 900
and 1,200 cycles after a round's start all count in it, and the next round's
markers, 2,000 cycles after it, are outside its window. A marker delayed
further, by a PCS that stops taking words, still counts in its round where
the rule above allows, and the start then becomes the round's earliest
marker. Otherwise it opens a round of its own, which costs each other link
one missed round and no membership.

While the trunk is forming, the merge releases nothing. Formation ends when
every enabled link is a member, or when the fifth round is sent (4 x
``MARKER_PERIOD`` cycles after ``CTRL.trunk_enable`` rises) if at least one
link is a member by then, or else when the first link becomes one after
that. Bit 16 of ``STATUS`` (trunk formed) is set when formation ends and
stays set until ``CTRL.trunk_enable`` falls. When ``CTRL.trunk_enable``
falls, every link leaves the merge, held frames not yet granted are
discarded and counted in ``DISCARDED``, and the rounds stop. When it rises,
the trunk forms afresh, and no marker received while it was low counts. An enabled link that has not
joined by then (a broken fibre, say) joins later in the same way as a link
that joins a running trunk, so one dead link cannot hold the others. The
five rounds leave room for one lost marker on each link: a link whose marker
of round 2 is lost joins in round 4.

The oldest held frame that counts in the merge is released when the local
time has passed its stamp plus its link's offset plus ``GUARD`` cycles. A
released frame is output as soon as it is ready. A frame is ready when it is
complete, or earlier, once 210 of its beats have been written to the
receive buffer. Only frames of 210 beats or more (more than 1,672 bytes)
can be ready before their EOF. When the output is free,
the first beat of a complete frame on the earliest link appears on
``sw_out`` within 9 cycles of the cycle its EOF word was taken at the link
port, plus its link's offset, for frames received at line rate. A frame
received faster than line rate (``rx_valid`` high in every cycle) can finish
before its release time, and then starts within 9 cycles of that time. Frames follow each other on ``sw_out`` with at
most one idle cycle when the next one has been released and is complete,
also when they come from different links. After a frame whose last beat
waited for its EOF (below), the next one follows after at most two idle
cycles.

A frame that is ready before its EOF is read out at one beat a cycle while
its remaining words still arrive. At line rate they arrive at one beat per
4.43 cycles, and 210 beats are enough that the read never catches up with
them, so the frame leaves without an idle cycle inside it. The last beat
written is never read before the frame closes, because it carries the EOF
code and the status. Its first beats therefore leave before the CRC has
been checked, and ``sw_out_error``, ``sw_out_eof`` and ``sw_out_half`` on
the last beat are as for any frame: the EOF received, with
``sw_out_error`` set for a CRC error or EOFa. If a ready frame's words
arrive slower than line rate or stop, the read waits on the beats written,
and ``sw_out_valid`` is low inside the frame while it waits. When such a
frame is truncated (section Frames on a link), its last beat follows with
``sw_out_last``, EOF code EOFa and ``sw_out_error`` set, and it holds the
content received up to the truncation less the last word, as for any
truncated frame. The wait ends with the truncation plus the read path: 16
cycles after the line falls silent, at once on an ordered set or a code
violation, and 1,200 cycles after the SOF at the latest.

Membership counts for each frame as of its SOF. A frame whose SOF arrives
while its link is not a member is discarded and counted in ``DISCARDED``,
even if the link joins before the frame closes. It is discarded once it has
closed and is the oldest frame of its link not yet granted. The far end
dispatches only on links that are members at both ends, so this happens only
while a link joins or leaves, or until the far end's members leave after our
rounds stop (up to four periods). For a frame whose SOF arrives within two
cycles of a join or a leave, either outcome is allowed.

A frame whose SOF arrived while its link was a member keeps its place in the
order when the link leaves, whether the link is disabled, goes down or
misses two rounds. It is released in transmit order at its stamp plus the
offset that the link had when it left, plus ``GUARD``, and ``HOLD_TIME``
applies to it as to any held frame. A frame that a link received in an
earlier membership and that is not yet granted when the link joins again is
discarded and counted in ``DISCARDED``.

Every held frame becomes due when its release time has passed. A frame not
yet granted that is held for longer than ``HOLD_TIME`` cycles after its stamp
is discarded without output and counted in ``DISCARDED``. Up to three frames
of each link may already be granted, and those wait for the output however
long it is held, because their place in the output order is fixed. No two
stamps that the merge still compares are ever half the time range apart.

Registers
---------

The registers are reached over APB4 at ``apb_clk``. They live in the core
domain, so an access is passed into it with a handshake and ``apb_pready``
is low for a few cycles of both clocks. An access with no wait on the bus
takes 7 ``apb_clk`` cycles (the setup cycle, 5 with ``apb_pready`` low and
the last), or 8 as the phase of the two clocks falls, and up to 9 just after
a reset. ``apb_pprot``
is ignored. Writes take ``apb_pstrb`` per byte. Reads return zero in unused
bits. An access to an address not in the table completes with
``apb_pslverr`` set and has no effect (a read returns zero).

========= ================ ==== ========== ====================================
Offset    Name             Type Reset      Fields
========= ================ ==== ========== ====================================
0x000     ID               RO   0x54504701 Design identifier
0x004     CTRL             RW   0          bit 0 ``trunk_enable``, bits 7:4
                                           ``link_enable[3:0]``
0x008     STATUS           RO   0          bits 3:0 link up, 7:4 member here,
                                           11:8 member at the far end, bit 16
                                           trunk formed
0x00C     BB_SC_N          RW   4          bits 3:0
0x010     GUARD            RW   16         bits 7:0, cycles
0x014     HOLD_TIME        RW   5880000    bits 22:0, cycles (50 ms)
0x018     MARKER_PERIOD    RW   11760      bits 23:0, cycles (100 us), at
                                           least 1,800 and ``SKEW_MAX``
                                           + 1,400, the same at both ends
                                           of a trunk (section Merge). A
                                           write applies from the next
                                           round sent.
0x01C     SKEW_TOLERANCE   RW   16         bits 7:0, cycles
0x020     SKEW_MAX         RW   482        bits 11:0, cycles (4 us and
                                           the latencies' movement)
0x040+4L  LATENCY[L]       RO   0          bits 23:0, latency of link L's
                                           last marker counted in a round
0x050+4L  OFFSET[L]        RO   0          bits 11:0 offset as set at the
                                           last round (section Merge),
                                           bit 31 valid. Bits 11:0 read
                                           zero while bit 31 is clear.
0x100+4L  FRAMES_RX[L]     RC   0          bits 15:0
0x110+4L  CRC_ERRORS[L]    RC   0          bits 15:0, frames closed by an
                                           EOF whose CRC check fails, a
                                           frame without a content word
                                           included (not truncated frames)
0x120+4L  TRUNCATED[L]     RC   0          bits 15:0
0x130+4L  UNDERRUNS[L]     RC   0          bits 15:0
0x140+4L  RECOVERED[L]     RC   0          bits 15:0, R_RDYs returned for
                                           frames lost on the way here
                                           (BB_SCs). Frame credits taken
                                           back for lost R_RDYs are not
                                           counted.
0x150     FRAMES_IN        RC   0          bits 15:0, frames taken on sw_in
0x154     FRAMES_OUT       RC   0          bits 15:0, frames given on sw_out
0x158     DISCARDED        RC   0          bits 15:0, frames discarded
                                           without output (held past
                                           HOLD_TIME, whose SOF arrived
                                           while its link was not a
                                           member, or with no content
                                           word)
========= ================ ==== ========== ====================================

RC counters count events of the core domain, saturate at 0xFFFF, and are
cleared by a write of any value. When a clear and an event meet in one core
cycle, the clear wins and the event is not counted. A write to a RO register
completes with ``apb_pslverr`` set and has no effect.

Resets
------

Each reset can be asserted alone.

``core_rst_n`` alone resets the whole core domain, which holds the
registers, the distributor, the merge, the links and the buffers. Frames in
flight are lost. While it is asserted ``sw_in_ready``, ``sw_out_valid`` and
every ``linkL_tx_valid`` are low, and received words are ignored. An APB
access that starts while the core domain is in reset completes with
``apb_pslverr`` set and has no effect. For an access that overlaps the edge
of a core-domain reset the outcome is free: it completes either with
``apb_pslverr`` and no effect, or normally, in which case a write done
before the reset is then cleared by it and a write done after the reset
stays. In every case ``apb_pslverr`` means that the access had no effect. The core domain leaves reset on the second rising edge
of ``core_clk`` after ``core_rst_n`` rises. From the next cycle the
registers hold their reset values, the transmitters send OLS (every link is
disabled), and ``sw_in_ready`` stays low until a link is eligible. The APB
domain learns that the core domain is running through a synchronizer, and
the core domain takes no access before one that the reset cut has been
refused. An access that
starts within 8 ``apb_clk`` cycles of the core domain leaving reset therefore
either completes with ``apb_pslverr`` and no effect or completes normally
(the outcome is free), and a later access completes normally.

``apb_rst_n`` alone resets the APB slave only. An access in flight is
aborted, and a write that had already been passed into the core domain may
or may not take effect (free). Configuration, counters and traffic are not
touched. While it is asserted ``apb_pready`` is low. The first access after
it is released, from the first ``apb_clk`` cycle, completes normally
(``apb_pready`` may stay low a few cycles longer while the handshake
settles).

Stopped links
-------------

Each link's logic gets its clock through a gate of its own at the root of
the clock tree. The gate closes once the link is disabled and holds no more
work, and the link then stays exactly as it was until the gate opens. We call
such a link stopped. A stopped link costs no clock power, and its ports show
what a disabled link shows, so the PCS keeps sending the offline sequence.

A disabled link is drained, and its gate closes, when all of the following
hold:

- ``CTRL.link_enable`` of the link has been clear for at least two cycles and
  the link is down.
- Its transmitter presents OLS with ``linkL_tx_valid`` high. No frame waits
  in its transmit buffer, because each frame that it had not started has had
  its turn in the dispatch order and been dropped, and the TIME report of that
  turn has gone to the distributor.
- No received frame of the link is held for the merge. Each has been read out
  on ``sw_out`` or discarded, and no frame is open.
- No R_RDY, BB_SCs or BB_SCr is owed. A link that is down owes none, so this
  holds from the cycle after it goes down.
- The top has sent the link no start, grant, discard, read credit, beat or
  marker request for five cycles, and every event of the link has been
  counted.

A link that carries only idles when it is disabled stops about eight cycles
after the write takes effect in the core domain. A link that still holds
received frames stops once the merge has output or discarded them, so a
switch core that holds ``sw_out_ready`` low keeps the link running. Note that
the ports and registers show no difference between a drained link that is
stopped and one that still runs.

========================== ==================================================
Port or register           Stopped link L
========================== ==================================================
``linkL_tx_data``,         OLS (BC 35 8A 55, ``ctrl`` = 1000), with valid
``linkL_tx_ctrl``,         high. The PCS may take it in any cycle, and gets
``linkL_tx_valid``         OLS each time.
``linkL_tx_ready``,        Ignored
``linkL_rx_*``
``STATUS`` bits L, 4+L     Clear (down, not a member here)
``STATUS`` bit 8+L         Value of the last good marker received while the
                           link was enabled, or 0 if the far end's rounds
                           were found stopped while it was enabled (section
                           Merge)
``LATENCY[L]``,            As for any disabled link, since the skew unit
``OFFSET[L]``              keeps running
``FRAMES_RX[L]`` to        Keep their values and count nothing. They can be
``RECOVERED[L]``           read and cleared as usual.
Every other register       Not affected
========================== ==================================================

The other links carry on meanwhile. The distributor gives a stopped link no
frame, and the merge orders the other links' frames as before.

Setting ``CTRL.link_enable`` opens the gate in the next cycle, and the link
starts exactly as a disabled link that is enabled. The gate is closed only
by a decision taken in a cycle in which ``CTRL.link_enable`` of the link is
clear, and opening has priority: if the bit is set in the cycle after a
decision to close, the gate misses one edge and opens for the next, before
any request for the link, a marker request included, can reach the
partition. No request is lost in that case, because every request to the
partition follows the enable by at least one cycle. It sends OLS until the
far end answers, goes through LR and LRR as the link states table gives,
and comes up with its frame credit at BB_Credit and its byte credit full.
Every timer of its receiver starts from zero: the 256 cycles without
``rx_valid`` are counted from the enable, and no frame is open and no
primitive sequence is counted when it restarts. A marker round that starts
in the cycle in which the enable takes effect includes the link.

A core reset (``core_rst_n`` low) opens every gate as it asserts, and a
stopped link is reset with the rest of the core domain. While the reset is
asserted its ``linkL_tx_valid`` is low. It leaves reset within one cycle of
the rest of the core domain, also after a reset of one cycle or less,
because the partition and the top each take the release of ``core_rst_n``
through a synchronizer of their own. From its first cycle out of reset it
sends OLS with valid high, because the reset clears ``CTRL``. Having nothing to do, it stops again a few cycles later. An
APB access in the first cycle after the reset behaves as the Resets section
gives, and a write that sets ``CTRL.link_enable`` starts the link as above.

An APB reset (``apb_rst_n`` low) opens the gates of stopped links from at
most four ``core_clk`` cycles after it asserts until at most four cycles
after it is released. A stopped link runs meanwhile, but it is drained and
its link is disabled, so its ports, registers and counters do not change, and
it stops again. The first access after the APB reset completes normally, and
a write that sets ``CTRL.link_enable`` starts the link as above.

With ``scan_mode`` high every gate is open.

Rates and limits
----------------

The outbound stream carries one beat a cycle, 940.8 MB/s. A maximum frame
(267 beats) followed by the one allowed idle cycle carries 937 MB/s, above
the 935 MB/s that four 2GFC links (850 MB/s) with 10% headroom need.

At line rate the links themselves must be kept full. With frames in one
direction, and while more frames wait on ``sw_in``, every link sends its
next TIME pair six words after its last EOF, for frames of any length. The
exception is a gap in which the link's own receiver sends its FREED again
after 1,024 cycles without one (section Credit). That gap grows by the
FREED's two words, and with minimum frames the next links' TIME pairs follow
their turns that much later. The
BB_SCs and the SENT pair of the frame just sent fit in those six words, and
so does a marker with them if it is due at the EOF. A marker that falls due
later in the gap can make it up to nine words. The R_RDY, FREED and BB_SCr
of the far end's receiver travel on the other direction's link, which then
carries only idles.

When a link also carries frames toward us, or in loopback, its own
receiver's R_RDY, FREED and BB_SCr share the gap after each of its frames
and go ahead of the TIME (section Frames on a link). For minimum frames
each gap then holds all seven words (BB_SCs, SENT, R_RDY, FREED, BB_SCr),
because every frame is read out before the next one arrives and empties the
buffer, so the next TIME goes out seven words after the EOF.

================================ ===================================== ==========
Frames, four links at line rate  Word times a frame                    Content
================================ ===================================== ==========
Maximum, 2,136 bytes             545 (TIME 2, SOF, 534, CRC, EOF, 6)   832.8 MB/s
Minimum, 24 bytes                17 (TIME 2, SOF, 6, CRC, EOF, 6)      300.0 MB/s
Minimum, frames both ways        18 (gap of 7)                         283.3 MB/s
Minimum, both ways, with marker  21 (gap of 10), once a marker period  242.9 MB/s
================================ ===================================== ==========

A word time is 18.82 ns (53.125 M words/s), so four links carry 4 x 2,136
bytes each 545 word times, 832.8 MB/s, which is above the sign-off goal of
826 MB/s, 99.8% of the 834.4 MB/s (834.375) that four links would carry
with a one-word TIME (544 word times). The TIME pair costs one word a frame,
0.2% of a maximum frame and 6% of a minimum one. Four links of minimum
frames need a TIME pair on the trunk every 9.41 cycles on average. The report
of a first TIME word and the next link's start pulse pass two registers each
way, 4 cycles, and the next TIME then waits in its framer's output stage
behind the word already presented there. At the PCS's word slots it is
presented 6 or 7 cycles, and taken 7 to 9 cycles, after the previous link's
TIME word was taken. Minimum frames therefore still run at line rate on four
links (the testbench's ``rates`` run checks it). A gap of seven
costs maximum frames one word more (546 word times, 831.3 MB/s), but in
both directions they are limited by the credit of the 4 KB buffer first
(below).

A link keeps maximum frames going in one direction when the credit of its
first beats comes back before the gap after its current frame ends. The
first FREED of a maximum frame is taken by the far end's PCS about 978 + L
cycles after the frame's first TIME word left here, for a one-way link
latency of L cycles. Its count reaches our distributor about 986 + 2L
cycles after that TIME word, the next frame is dispatched about 989 + 2L,
and its TIME pair is taken at least 4 cycles after the dispatch, about
993 + 2L to 999 + 2L with the PCS's word slots. A maximum frame takes 1,206
cycles on the link, so links of up to about 103 cycles (0.88 us) of one-way
latency run at line rate.

These figures are for one-way traffic with the output free. They assume that
the far end reads the frame out as soon as it is ready (the frame is granted
and ``sw_out`` is idle), and that its FREED goes out at once on a reverse
link that carries only idles. A link of longer latency then
carries a maximum frame about every 999 + 2L cycles, 59.4% of line rate at
L = 516 cycles (a link about 4 us slower than one of 50 cycles).

The loop runs from the first beat read out of the far end's buffer, so the
rule that holds in every setting is this. A link's next TIME pair is taken
L + 52 to L + 58 cycles after the first beat of its previous maximum frame
is read toward the far end's merge, or as soon as the gap rules allow if
that is later. Every cycle by which the read starts late is added to the
period. In loopback with maximum frames on all four links, the frame of the
slowest link finds ``sw_out`` busy with another link's frame, or waits for
frames sent before it, for part of the time. Its rate is then below the
one-way figure, by the mean of that wait. At L = 516 a mean wait of 110
cycles gives 56.4%. A link's own receiver also sends its R_RDY and FREED in
the gaps of that link's frames in loopback, which delays the credit of a
faster link whose transmitter is still busy (the slowest link waits for
its credit with an idle transmitter, so this costs it nothing).

With 4 us of skew the trunk loses more than that link's share. The merge
outputs frames in transmit order, so a frame of a fast link that was sent
after a frame of the slow link is read out only after that frame, which
arrives 470 cycles later and is read as its words arrive. The fast link's
FREED is delayed by as much, and so is its next frame. With three links of
50 cycles and one of 520, maximum frames then run at about 620 to 665 MB/s
on the trunk (estimates of the loop frame by frame, which differ in how they
model the output order), not at the 748 MB/s that the slow link's credit
alone would give. A longer link needs a larger buffer, and this is a limit
of the 4 KB buffer, not a target that the design meets.

Maximum frames in both directions are also limited by the 4 KB buffer. A
FREED can only go out in a gap between the frames of the other direction.
The first FREED of a maximum frame falls due about 976 + L cycles after its
TIME, while the frame going the other way still runs, so it waits for that
frame's EOF and goes out behind its BB_SCs, SENT and R_RDY, about 10 cycles
later. The next TIME follows L + 14 to L + 20 cycles after that. Each link
then carries a maximum frame about every 1,215 + L cycles in each direction,
1,263 cycles (95% of line rate) at L = 50, with a gap of about 70 cycles.
The phase between the two directions does not settle: if they start out of
phase, successive periods alternate above and below that figure with the
same mean. This holds while the FREED falls due before the reverse frame's
EOF, up to a one-way latency of about 200 cycles. It is a limit of the 4 KB
buffer, not a target that the design meets. The testbench's ``both_ways``
run measures it against a far end modelled after these rules.
