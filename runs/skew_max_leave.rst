The slowest member leaving by SKEW_MAX
======================================

Release 1.5 kept the order of frames when the slowest member left the merge by missed rounds, but
not when it left because its latency lay more than ``SKEW_MAX`` above the smallest. The skew
unit's offset rule is mended at its cause (commit 9efde74), with a bench test that fails on
release 1.5 and passes on the repair (commit 59dbdfb). Only the top's RTL changed. Both levels
were rebuilt from a clean clone.

Case
----

Loopback, with line delays of about 289 cycles on link 1 and 50 and 55 on links 2 and 3, and link
0 enabled with a dead line, so each round is evaluated when the next round's first marker
arrives. ``MARKER_PERIOD`` is 2,000, links 1 to 3 are members with offsets 0, 239 and 234, and
minimum frames flow on every link. ``SKEW_MAX`` is then written 100 in the middle of a round, and
link 1 leaves at the next evaluation.

Release 1.4 made the largest latency count a link that leaves at the round, so that the others'
offsets fall only at the round after, but it counted such a link at most ``SKEW_MAX`` above the
smallest. A member that leaves by ``SKEW_MAX`` always lies further above than that. At the
evaluation at which link 1 left, the largest latency therefore fell by link 1's distance less
``SKEW_MAX`` (239 less 100), and the offsets of links 2 and 3 fell to 100 and 95 at once. A frame
X that link 1 stamped three cycles before the leave was still on its way to the merge's heads (8
or 9 cycles from its stamp), while a frame Y sent 9 cycles after X on link 3 had become due long
before under the lowered offset, so Y was granted first. The same cause holds for every leave by
``SKEW_MAX``, by a write of ``SKEW_MAX`` or by a latency that grows past it, and for a link that
leaves by missed rounds or a disable while it lies out of range.

Repair
------

The largest latency now counts such a link with its whole distance above the smallest. The
distance is kept in 13 bits and saturates there, and each offset is the largest latency less the
link's own, saturating at 4,095, the largest that ``OFFSET[L]`` holds. With the latencies as at
the round before, a member that stays lies within ``SKEW_MAX`` (at most 4,095) of the leaving
link, since both were members there, so its offset is exact, and every staying link's stamp plus
offset lies at or after the leaving link's until the round after. A link that joins at the same
evaluation only orders frames whose SOF comes after it, and a saturated offset of 4,095 still
holds those back past the leaving link's last frames, whose own offset is at most 4,095. A link
below the smallest still adds nothing.

For one round after such a leave the other links' frames wait longer by the leaving link's
distance above the new largest, which is no longer bounded by ``SKEW_MAX``. The interface,
section Merge (the offset sentence), and the plan's offset paragraph state the rule as built; the
``OFFSET[L]`` row refers to that section. The top grew by 93 cells and one register at synthesis (21,889 cells and 5,131 registers by the
flow's count).

Test
----

``skew_max_leave`` (commit 59dbdfb) was written from the interface by an engineer who wrote none
of the RTL. It drives the case above 40 times: ``SKEW_MAX`` written 100 at 600 to 1,400 cycles
into a round (seeded), link 1 leaves, ``SKEW_MAX`` written back to 482 a round later, and link 1
rejoins. Between leaves link 1's line grows or shrinks by a few words (0 to 20 words, by IDLEs
added or dropped, as the interface allows), and the load restarts at a seeded point of the round
before each leave. Without the restart the links fell into runs of about 600 cycles each after a
rejoin and link 1 was idle at every leave. The test checks transmit order on ``sw_out``, that a
link-1 frame is discarded only with its SOF within two cycles of the leave (the leave bracketed
from the ports to 37 or 38 cycles, as in ``slowest_leave``), the leave and the rejoin, the other
links' membership, ``OFFSET`` of links 1 to 3 at the leaving round, the round after and the
rejoin against the ``LATENCY`` registers, and the counters.

=================  ========================================================================
RTL                ``skew_max_leave`` run alone, seeds 1 to 6
=================  ========================================================================
Release 1.5        fails at every seed, 82 to 89 errors: ``OFFSET`` of links 2 and 3 reads
                   100 and 95 at each of the 40 leaving rounds, and 2 to 9 leaves a seed give
                   a frame out of order, the first at seed 1 "frame 6282 (link 1, sent at
                   237855, SOF in 238175) comes out after frame 6283 (link 2, sent at
                   237863)"
Commit 9efde74     passes at every seed, 334,686 cycles, 8,805 to 8,917 frames
=================  ========================================================================

The test joins the sign-off list that holds ``slowest_leave``. On commit 9efde74 that list passes
at seeds 1, 2 and 4 (698,195 cycles at seed 1, 33 s alone; it was about 18 s) and fails at seed 3
in the ``errors`` test's check of BB_SCr answers, as on release 1.5. On release 1.5's skew unit
the list fails at seeds 1 and 3 in the new test. Every other sign-off list of the top passed at
seeds 1 to 4 on commit 9efde74 before the test was added.

Build
-----

``make signoff`` in a clean clone laid out both levels at commit 9efde74 (14 minutes), and then
ran at commit 59dbdfb in the same folder, where every layout stage was up to date by content (90
minutes: whole runs of both levels, the hand-off views and ``make check-all``). The partition's RTL
did not change, and its run gave release 1.5's figures again (its ECO routed 160 nets again).
Both runs ended SIGNOFF PASS::

    SIGNOFF PASS tpg_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tpg: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  mutants      2 of 2 items passed, 962 s
    PASS  bench        16 of 16 items passed, 148 s
            note: the runs took 126 s in all; over 40 s makes gatesim and mutants slow

=================================================  ====================  ====================
Top                                                Release 1.5           Commit 59dbdfb
=================================================  ====================  ====================
Cells at synthesis (sign-off's count)              21,792                21,885
Worst setup, worst hold (top's run)                +0.247, +0.115 ns     +0.372, +0.106 ns
Flat setup and hold (``make check-flat``)          +0.126, +0.102 ns     +0.126, +0.097 ns
Clock insertion, skew (``make check-clock``)       4.146, 0.452 ns       4.103, 0.411 ns
Static IR drop, VDD and VSS                        0.096%, 0.094%        0.117%, 0.095%
Coverage, lines and branches                       99.4%, 97.9%          99.4%, 97.8%
Mutants caught, all and control                    90%, 90%              90%, 90%
Idle against full-load cell power                  13.39%                13.43%
Bench runs, in all                                 99 s                  126 s
=================================================  ====================  ====================

The top kept the five surviving mutants of release 1.5, numbered 8, 17, 24, 92 and 106 in this run.
The top's worst setup path now runs inside the skew unit (``u_skew.trunk_enable_q`` to
``u_skew.reference[6]``), and the flat check's worst hold is the output path from
``u_merge.sw_out_data[60]`` to its port at the fast corner. Every check of ``make check-all``
passed, and ``make check-cases`` refused 11 of 11 bad inputs on the same build. CI passed its six steps at
commit 59dbdfb in a clean clone with an empty HOME, in 22 minutes (1,336 s), beside the release
build.

Not covered
-----------

Only a few leaves of each run meet a frame in the cycles that matter: on release 1.5, 2 to 9 of
40 leaves a seed gave an order failure, and the test fails there mainly through the ``OFFSET``
check. Offsets are checked against the design's own ``LATENCY`` registers, which are compared
with the bench's marker timing only at formation. The bench's release bound uses the largest
latency with link 1 counted, so it would not see a merge that kept holding links 2 and 3 back
after their offsets fell. The load pauses while link 1 is out, so the offsets' fall at the round
after comes with no frames flowing. ``OFFSET[1]`` bit 31 is not checked while link 1 is out, as
the interface does not state it for a leave by ``SKEW_MAX``. No test drives a leave by
``SKEW_MAX`` of a member other than the slowest, a latency that grows past ``SKEW_MAX``, a
leaving distance beyond 4,095, or an offset that saturates; the saturation rests on the reasoning
above.
