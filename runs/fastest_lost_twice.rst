The fastest link losing two markers in a row
============================================

A one-line fault in the skew unit's estimate of a round's start passed every list of release
1.4's bench. Release 1.5 adds a bench test that fails on it (commit c7244bc) and changes no RTL.
Both levels were rebuilt from a clean clone.

Case
----

The receiver keeps each round's start as a reference time and a lag, the distance from the
reference to the round's earliest marker when that came after the predicted start. A late marker
of a link with no marker yet in the open round still counts in it when it lies at most 1,310
cycles after the round's earliest marker (interface, section Merge). The fault turns the
condition that loads the lag from ``take && (pick_distance < lag)`` into ``take || ...``. The lag
then follows every marker taken, not the earliest, and in a cycle with no marker taken it is
loaded from link 0's stored marker. While link 0 has no marker in the open round (its marker lost,
or link 0 disabled) that distance is negative, and the lag takes its low 11 bits, a value from 0
to 2,047 that depends on how many periods back link 0's last marker lies.

The window for a late marker then reaches that value plus 1,310 cycles after the start. The
interface says that with ``MARKER_PERIOD`` at 2,620 cycles or more a link's marker of the next
round never counts in the round before, so a member without a good marker in two consecutive
rounds leaves. With the fault, the next round's marker of the fastest link can fill the second
lost round, and the link stays a member. No list of the bench lost markers of two rounds in a row
on the link with the smallest latency at such a period. Run at seed 1 with a probe in a copy of
the RTL, every list showed the fault in the reference and lag at some rounds, but not in the
rounds missed or the membership at any evaluation, and the bench printed the same lines.

Test
----

``fastest_lost_twice`` (commit c7244bc) was written from the interface by an engineer who wrote
none of the RTL. Short frames of 6 to 24 words flow in loopback at line rate, and the link with
the smallest latency has its markers of two consecutive rounds corrupted (the bench's bad-marker
fault) at each event. Two set-ups:

===============================  ====================  ==================  ===========  ======
Set-up                           Latencies, links 0-3  ``MARKER_PERIOD``   Lossy link   Events
===============================  ====================  ==================  ===========  ======
Every link enabled               20, 140, 200, 260     3,110 and 3,140     0            2 each
Link 0 disabled after formation  20, 30, 150, 270      2,740               1            7
===============================  ====================  ==================  ===========  ======

In the second, events lie 5 to 7 rounds apart, so link 0's last marker is a different number of
periods back at each. At every event the test reads ``STATUS`` without pause and checks that the
link is a member until the second lost round can be evaluated, that it is out from 60 cycles after
the first marker of the round after and until the round after that, and that it is back 60
cycles after that round's last marker. The 60 cycles are the evaluation's 35 from the interface,
6 for the marker's other two words at line rate, and 19 from the port to the register; on the
design the bit changed 41 or 42 cycles after the marker's first word (a probe in a copy of the
bench, not committed). It also checks that the
other links stay members at both ends, that ``OFFSET`` of the link that left reads 0, transmit
order on ``sw_out`` and the counters. It joins the sign-off list that holds ``markers``.

=================  ==========================================================================
RTL                ``fastest_lost_twice`` run alone, seeds 1 to 6
=================  ==========================================================================
With the fault     fails at every seed with 5 errors counted, the first "fastest lost twice,
                   period 3110: link 0 is still a member 77 cycles after the first marker of
                   round 3 arrived, its markers of rounds 1 and 2 lost" (73, 66 or 77 cycles
                   at other seeds); 2 of the 4 events of the first set-up and 3 of the 7 of
                   the second fail
Commit c7244bc     passes at every seed, 215,845 to 215,860 cycles
=================  ==========================================================================

On the faulty RTL a caught event moves the estimate by the arbitrary lag (about 1,140 cycles late
in one event traced), the other links' markers of that round are dropped, and the estimate comes
back a quarter at a time, so the next event or two is not caught. In the second set-up the lag
follows from the period and the number of rounds since link 0's last marker alone, so which
events catch the fault is the same at every seed; another period or spacing could catch fewer.

The list with ``markers`` passed at seeds 1 to 4 with the test (342,000 cycles, was 125,000), and
every other sign-off list of the top passed at seed 1 with the changed bench. The list that holds
``errors`` fails at seed 3 with this bench as with release 1.4's, with the same output line for
line (the bench's check of BB_SCr answers, listed as a weakness).

Not covered: the far-end member bit of the link that left, which frames are discarded at the
leave, and the other links' offsets during an event. The interface gives no delay from a marker
at the port to ``STATUS``, and does not say in so many words that ``OFFSET[L]`` bit 31 clears for
an enabled link that leaves by missed rounds; the test and ``slowest_leave`` take both from the
design's behaviour and the evaluation's 35 cycles.

Build
-----

The release build is ``make signoff`` in a clean clone. Its layout steps ran at commit d0f3559,
whose RTL, constraints and flow are those of commit 361723f, from 13:40 to 13:53 UTC (13
minutes), and ``make signoff`` then ran at commit c7244bc in the same folder from 14:04 to 15:32
UTC (88 minutes, beside a CI run), with every layout stage up to date by the content of its
inputs. The layouts are those of release 1.4: the partition's ECO routed 160 nets again and the
top's found the registers' clock arrivals within 0.5 ns::

  eco: 160 nets routed again after the repair
  eco: 0 clock buffers upsized, register clock arrivals 3.695 to 4.147 ns

Both whole runs ended SIGNOFF PASS::

  PASS  drc          3 of 3 items passed, 1083 s
  SIGNOFF PASS tpg_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  PASS  bench        16 of 16 items passed, 96 s
          note: the runs took 99 s in all; over 40 s makes gatesim and mutants slow
  PASS  mutants      2 of 2 items passed, 774 s
  PASS  drc          3 of 3 items passed, 2256 s
  SIGNOFF PASS tpg: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures that the runs recorded (``runs/signoff.csv``) are release 1.4's, and so are the
top's five surviving mutants (8, 17, 24, 92 and 107) and the partition's one (27). The
project's checks (``make check-all``) passed with release 1.4's figures::

  CHECK fourstate PASS 0 0
  CHECK scan PASS 0 0
  CHECK flat PASS 0.102 0
  CHECK clock PASS 4.146/0.452/0.318/0 5.1/0.7/0.4/0
  CHECK power PASS 13.39 15.0
  CHECK gates PASS 0 0
  CHECK views PASS 0.031 0.05
  CHECK capacitance PASS 0.02661 0.0512

=======================================  ===================  ===================
Figure                                   Release 1.4          Release 1.5
=======================================  ===================  ===================
Top bench runs, sign-off's own count     62 s                 99 s
Top setup and hold (sign-off)            +0.247, +0.115 ns    +0.247, +0.115 ns
Top coverage, lines and branches         99.4%, 97.9%         99.4%, 97.9%
Top mutants, all and control             90.0%, 90.0%         90.0%, 90.0%
=======================================  ===================  ===================

The top's bench runs took 99 s in all on this build, beside a CI run, against 62 s in release
1.4's; timed alone, the sixth list went from 17 to 39 s in that simulator with the new test. The
runs in all stay over the 40 s that sign-off's bench advises, as in release 1.4. ``make ci`` in a clean clone at commit c7244bc with an empty
HOME passed 6 of 6 steps in 20 minutes (1,216 s), beside the release build. ``make check-cases`` on the release build
refused 11 of 11 bad inputs.

Not run: ``signoff run --release``.
