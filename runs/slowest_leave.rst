The slowest member leaving
==========================

Release 1.3 let frames of other links overtake a frame that the slowest member had received as a
member, when that member left the merge at a round's evaluation. The skew unit's offset rule is
mended at its cause (commit 361723f), with a bench test that fails on release 1.3 and passes on
the repair (commit 8ff27c0). Only the top's RTL changed. Both levels were rebuilt from a clean
clone.

Case
----

Links 0 to 3 at 30, 50, 70 and 90 cycles, ``MARKER_PERIOD`` 2,000 at both ends, all four links
members, so the offsets are 60, 40, 20 and 0. The far end sends minimum frames on every link and
loses link 3's markers on the line from some round on, and link 3 leaves here at the second
evaluation that misses it. The largest latency of an evaluation was taken only over the links
that join or stay at it, so the offsets of links 0 to 2 fell at once to 40, 20 and 0 at the end of
the evaluation at which link 3 left. A frame X sent on link 3 a few cycles before a frame Y on
link 1, whose SOF came here just before the leave, was still on its way to the merge's heads; Y,
due at its stamp plus the lowered offset plus ``GUARD``, was granted first, and X followed it. The
merge can only order the frames that it sees, and link 3's own offset, which it keeps when it
leaves, does not help: X's release time lies after Y's.

The largest latency now also counts every link that was a member at some time since the round
before: one that leaves at this round by missed rounds or ``SKEW_MAX``, and one disabled since.
Such a link counts at most ``SKEW_MAX`` above the smallest, so a latency beyond ``SKEW_MAX``
neither wraps the 12-bit difference nor gives an offset beyond ``SKEW_MAX``, and one below the
smallest adds nothing. The others' offsets therefore fall one round after the slowest member
leaves. Two evaluations end at least 34 cycles apart (33 steps and at least one cycle before
the next evaluation starts), far more than a frame takes from its SOF to the merge's view: in
``slowest_leave`` on commit 361723f, each of 608 link-3 frames became the merge's candidate 8 or
9 cycles after its stamp (a probe added to a copy of the bench for that one run, not
committed). The register of the members set at the last evaluation is four bits, and the
interface, section Merge, and its ``OFFSET[L]`` row state the rule as built.

Tests
-----

``slowest_leave`` (commit 8ff27c0) was written from the interface by an engineer who wrote none
of the RTL. The far end sends minimum frames on every link at the latencies above and, in each of
30 leave events, loses link 3's markers of two rounds so that link 3 leaves, then lets it rejoin.
Before each leave it pauses and restarts with link 3 first and links 1 and 2 a few cycles behind,
and the restart moves about two cycles a leave across 54 cycles, so that link 3's frames reach
us at about every second cycle of the 40 before the leave, each just ahead of a later frame of
another link. Transmit order on ``sw_out`` is checked for every frame; a link-3 frame discarded
with its SOF more than two cycles before the leave, or output with its SOF more than two cycles
after it, fails. The leave is bracketed from the ports to 37 or 38 cycles by ``STATUS`` reads
and the round rule.

=================  ========================================================================
RTL                ``slowest_leave`` run alone, seeds 1 to 4
=================  ========================================================================
Release 1.3        fails at every seed with 8 errors counted; the three that the bench prints
                   are frames out of order, the first frame 356 (link 3, sent at cycle
                   46434, SOF at 46529) after frame 357 (link 1, sent at 46440)
Commit 361723f     passes at every seed: 30 leave events, 31 link-3 frames with their SOF in
                   the 40 cycles before the bracket and 31 inside it (11 discarded), the
                   same at every seed, which changes frame contents only
=================  ========================================================================

Every sign-off bench list of the top passed on commit 361723f at seeds 1 to 4 with release
1.3's bench, but the list that holds ``errors`` at seed 3, which fails there the same way as on
releases 1.2 and 1.3 (the bench's check of BB_SCr answers, listed as a weakness). With the new
test in it, that list passed at seeds 1, 2 and 4 and failed at seed 3 in the same way, while
``slowest_leave`` inside it passed. ``offset_after_leave``, which waits up to three periods for
the others' offsets to fall after the slowest link is disabled, passes. ``make rounds`` (49 trials of ``period_both_loaded``) on commit 8ff27c0 lost no member
or frame. The top's mutants left the same five survivors as release 1.3, numbered 8, 17, 24, 92
and 107 (the last was number 106 in release 1.3; the draw's numbering moved with the RTL).

Sign-off's bench at the top notes that its runs took 62 s in all on this build, over the 40 s
that it advises; ``slowest_leave`` adds about 14 s to its list in the bench's other simulator.

No test drives a leave by ``SKEW_MAX`` or a disable of the slowest member with frames on their
way, reaches the cap at ``SKEW_MAX`` above the smallest, or reads the other links' offsets in the
round between the leave and their fall; the README lists this.

Build
-----

The release build is ``make signoff`` in a clean clone. Its layout steps ran at commit 361723f,
from 21:50 to 22:04 UTC (14 minutes), and ``make signoff`` then ran at commit 8ff27c0 in the same
folder, whose RTL, constraints and flow are those of 361723f: every layout stage was up to date by
the content of its inputs and was not run again. The partition's ECO routed 160 nets again, as in
release 1.3, and its sign-off figures are release 1.3's. The top's synthesis gave 21,796 cells and
5,130 registers (21,810 and 5,124 in release 1.3), and its ECO found the registers' clock
arrivals within 0.5 ns and upsized nothing::

  eco: 0 clock buffers upsized, register clock arrivals 3.695 to 4.147 ns

Both whole runs ended SIGNOFF PASS::

  PASS  drc          3 of 3 items passed, 973 s
  SIGNOFF PASS tpg_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  PASS  lvs          10 of 10 items passed, 458 s
  PASS  mutants      2 of 2 items passed, 613 s
  PASS  drc          3 of 3 items passed, 1772 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS tpg: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's worst setup moved from the skew unit (``u_skew.waiting[1]`` to
``u_skew.reference[18]``, +0.391 ns) to ``u_timebase.count_high[7]`` to ``u_merge.expired[2]`` at
+0.247 ns, both at the slow corner. The project's checks (``make check-all``) passed::

  CHECK fourstate PASS 0 0
  CHECK scan PASS 0 0
  CHECK flat PASS 0.102 0
  CHECK clock PASS 4.146/0.452/0.318/0 5.1/0.7/0.4/0
  CHECK power PASS 13.39 15.0
  CHECK gates PASS 0 0
  CHECK views PASS 0.031 0.05
  CHECK capacitance PASS 0.02661 0.0512

The flat hold is now the partition's own worst hold (a path between two descriptor entries,
+0.102 ns at the fast corner), where release 1.3's was an output port path of the merge. The
clock spread through both levels is now that of the top's registers (3.695 to 4.146 ns), with
the partitions' registers and SRAM pins inside it. ``make signoff`` at commit 8ff27c0 ran from
22:16 to 23:26 UTC (70 minutes). ``make ci`` in a clean clone at commit 8ff27c0 with an empty HOME
passed 6 of 6 steps in 16 minutes (978 s), beside the release build, and ``make check-cases`` on
the release build refused 11 of 11 bad inputs.

=======================================  ===================  ===================
Figure                                   Release 1.3          Release 1.4
=======================================  ===================  ===================
Partition setup and hold (sign-off)      +0.126, +0.102 ns    +0.126, +0.102 ns
Top setup and hold (sign-off)            +0.391, +0.105 ns    +0.247, +0.115 ns
Flat setup and hold                      +0.126, +0.067 ns    +0.126, +0.102 ns
Insertion, skew, slew (clock check)      4.102, 0.507,        4.146, 0.452,
                                         0.318 ns             0.318 ns
IR drop, partition and top               0.067%, 0.109%       0.067%, 0.096%
Idle power against full load             13.16%               13.39%
Top power (sign-off, workload)           104.06 mW            103.55 mW
Top port skew (sign-off, ``func``)       0.282 ns             0.181 ns
Views check, largest port gap to flat    0.041 ns             0.031 ns
Top cells at synthesis (sign-off)        21,806               21,792
=======================================  ===================  ===================

Not run: ``signoff run --release``. ``runs/signoff.csv`` holds the figures that the release
build's whole runs at commit 8ff27c0 recorded.
