A period written at one end first
=================================

Release 1.2 lost a member under legal input when ``MARKER_PERIOD`` was written at one end of a
loaded trunk some periods before the other. The round rules of ``tpg_skew`` are mended at their
cause (commit 9af49b8), with a bench test that fails on release 1.2 and passes on the repair
(commit 3883ea4). Only the top's RTL changed. Both levels were rebuilt from a clean clone.

Case
----

Both ends at 2,250 cycles, the trunk loaded both ways with three in four frames of maximum size
and link latencies of 40, 60, 90 and 130 cycles. Our end is written 2,000, the far end ten of its
rounds later. Until then the far end's rounds come 250 cycles a round later than our
prediction, and the start of each round stays at the prediction while the earliest marker lies
within 1,310 cycles of it. A far-end marker that waited about 1,100 cycles behind a maximum frame
then lay past three quarters of our period from the start. The rule of release 1.2 counted such
a marker in the open round only if it lay less than ``MARKER_PERIOD`` - 1,310 cycles after the
latest marker counted, which it did not, so the marker closed the round and its link missed it.
The evaluation then moved the start a quarter of the way toward the earliest marker, and the same
marker, judged again with no round open, fell inside the window of the round just evaluated and
was dropped. Two such rounds in a row took the link out of the merge.

The rule now uses the link. A marker past the window counts in the open round when its link has
no marker there yet and it lies within 1,310 cycles of the round's earliest marker, since a link
sends one marker a round and none later than that. A second marker of a link belongs to a later
round wherever it lies. A marker that closes a round as of a later one opens that round after the
evaluation, as the interface already stated, instead of being judged again against the moved
start. The register of the round's latest marker and its subtraction are gone.

The rule has one cost, stated in the interface: with ``MARKER_PERIOD`` below 2,620 cycles, a link
whose marker of a round is lost can have its next marker counted in that round, and then misses
the next round instead. Markers lost on one link in two rounds with one between can then take it
out of the merge. No bench run loses markers in that pattern. Telling such a marker from a late
one would need the far end's period, which differs from ours while only one end has been
written.

Tests
-----

``period_near_first`` (commit 3883ea4) forms the trunk at 2,250, loads both ends without a pause,
writes 2,000 here after every marker of a far round has arrived, and has the far end's switch
core hold its frames back before each of the next ten rounds so that, from the third on, link 2's
marker leaves 1,100 to 1,250 cycles after its round's start behind a maximum frame, every marker
within 1,310 cycles. The far end is written ten rounds later. No member may leave at either end,
and no frame may be discarded, lost or reordered.

=================  ========================================================================
RTL                ``period_near_first`` run alone, seeds 1 to 6
=================  ========================================================================
Release 1.2        fails at every seed: STATUS 0x10FBF about 8,500 to 8,800 cycles after our
                   write (link 2 out after two missed rounds), DISCARDED 1 (5 at seed 3,
                   where links 0, 1 and 3 left later too)
Commit 9af49b8     passes at every seed: 10 of 10 far rounds as planned, 8 of 40 far markers
                   waited, the longest 1,127 to 1,130 cycles
=================  ========================================================================

On commit 3883ea4 every sign-off bench list of the top passed at seeds 1, 2 and 4. At seed 3 the
list that holds ``errors`` failed, the same way as on release 1.2: the bench's check of BB_SCr
answers allows 1,635 cycles after a BB_SCs, and the answer went out in the first gap after a
maximum frame that the bench's own slow-PCS fault had stretched to 2,154 cycles. By the
interface's rules the answer is legal, and the check is listed as a weakness. ``make rounds``
(49 trials of ``period_both_loaded``) on commit 9af49b8 lost no member or frame. The top's
mutants with release 1.2's bench on commit 9af49b8 left the same five survivors as release 1.2
(8, 17, 24, 92 and 106).

The list that holds the new test grows from 258,863 to 321,687 cycles, and sign-off's bench
notes that its runs take about 140 s in all, over the 40 s that it advises.

Build
-----

The release build is ``make signoff`` in a clean clone. Its layout steps ran at commit 9af49b8,
from 00:15 to 00:55 UTC (40 minutes), and ``make signoff`` then ran at commit 3883ea4 in the same
folder, whose RTL, constraints and flow are those of 9af49b8: every layout stage was up to date by
the content of its inputs and was not run again. The partition's layout came out identical to
release 1.2's (the same DEF after its ECO, 160 nets routed again). The top's synthesis gave
21,810 cells and 5,124 registers (22,181 and 5,147 in release 1.2), and its ECO found the
registers' clock arrivals within 0.6 ns and upsized nothing::

  eco: 0 clock buffers upsized, register clock arrivals 3.593 to 4.019 ns

Both whole runs ended SIGNOFF PASS::

  PASS  drc          3 of 3 items passed, 2131 s
  SIGNOFF PASS tpg_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  PASS  lvs          10 of 10 items passed, 1364 s
  PASS  mutants      2 of 2 items passed, 1379 s
  PASS  drc          3 of 3 items passed, 4426 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS tpg: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's figures are release 1.2's, as its layout is. The top's worst setup moved from the
skew unit's pick (``u_skew.sent[2][15]`` to ``u_skew.got[0]``, +0.143 ns) to
``u_skew.waiting[1]`` to ``u_skew.reference[18]`` at +0.391 ns, since the pick no longer
subtracts. The top's mutants left the same five survivors (8, 17, 24, 92 and 106). The project's
checks (``make check-all``) passed::

  CHECK fourstate PASS 0 0
  CHECK scan PASS 0 0
  CHECK flat PASS 0.067 0
  CHECK clock PASS 4.102/0.507/0.318/0 5.1/0.7/0.4/0
  CHECK power PASS 13.16 15.0
  CHECK gates PASS 0 0
  CHECK views PASS 0.041 0.05
  CHECK capacitance PASS 0.02661 0.0512

The flat hold fell from +0.099 to +0.067 ns, on an output port path of the merge
(``u_merge.sw_out_data[25]`` to ``sw_out_data[25]``, fast corner). The clock skew through both
levels rose from 0.387 to 0.507 ns: the top's registers now start at 3.594 ns and the partitions'
end at 4.102 ns. The views check's largest gap to flat on a port path rose from 0.032 to
0.041 ns (the top's hold at ``sw_out_ready``), against its bound of 0.05 ns. ``make signoff`` at
commit 3883ea4 ran from 00:55 to 03:34 UTC (158 minutes), the top's DRC alone 74 minutes. ``make ci`` in a clean clone at commit 3883ea4 with an empty HOME passed 6 of 6
steps in 31 minutes, and ``make check-cases`` on the release build refused 11 of 11 bad
inputs.

=======================================  ===================  ===================
Figure                                   Release 1.2          Release 1.3
=======================================  ===================  ===================
Partition setup and hold (sign-off)      +0.126, +0.102 ns    +0.126, +0.102 ns
Top setup and hold (sign-off)            +0.143, +0.099 ns    +0.391, +0.105 ns
Flat setup and hold                      +0.126, +0.099 ns    +0.126, +0.067 ns
Insertion, skew, slew (clock check)      4.117, 0.387,        4.102, 0.507,
                                         0.318 ns             0.318 ns
IR drop, partition and top               0.067%, 0.102%       0.067%, 0.109%
Idle power against full load             12.94%               13.16%
Top port skew (sign-off, ``func``)       0.195 ns             0.282 ns
Views check, largest port gap to flat    0.032 ns             0.041 ns
Top cells at synthesis (sign-off)        22,177               21,806
=======================================  ===================  ===================

Not run: ``signoff run --release``. ``runs/signoff.csv`` holds the figures that the release
build's whole runs at commit 3883ea4 recorded.
