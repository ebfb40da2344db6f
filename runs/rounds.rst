Rounds that stop and rounds that move
=====================================

Release 1.1 lost frames under legal input in two cases of the skew unit's round rules. Both are
mended in ``tpg_skew`` (commit f235daf), each with a bench test that fails on release 1.1 for the
case's reason and passes on the repaired RTL (commits 1cc5b23, 16b396e and 111a1c5). Only the
top's RTL changed. Both levels were rebuilt from a clean clone with ``make signoff``, and that
build failed the project's clock check at the top, which a change of the top's ECO mends
(commit 8f44504).

Cases
-----

===================  ===========================================  ===========================================
Case                 Cause and fix                                Test, and what it gave on release 1.1
===================  ===========================================  ===========================================
A far end whose      A round with no marker on any link was       ``far_trunk_off``: "STATUS reads 00010fff
trunk goes off       passed over and missed by no link, so a      8267 cycles after the far end's last round
                     member left only in rounds in which other    started, every member gone after 8245",
                     links had markers. The far end's last        "75 frames taken on sw_in after every
                     marker had m = 1, so the distributor went    member must have left".
                     on dispatching to a far end that discarded
                     every frame. Now the first empty round in a
                     row is missed by no link and every further
                     one by every enabled link. Members leave
                     four periods after the last round opened,
                     the estimate is dropped, and STATUS bit 8+L
                     reads 0 until a good marker returns on
                     link L.
MARKER_PERIOD        Our first round after our write opened at    ``period_both_loaded``: "period trial 1:
changed at both      our prediction, while the far end's round    2437 cycles after the write here, STATUS
ends of a loaded     came 1,299 cycles later. The start stayed    reads 00010fbf", then "DISCARDED reads 1".
trunk                at the prediction and moved a quarter of     In 49 trials (``make rounds``) 7 lost a
                     the gap a round, so markers that waited      member.
                     behind frames fell out of their round, and
                     a link missed two. Now a round after an      ``period_far_raise`` (the far end raises
                     empty round or after a write of              its period first): "far round 6:
                     MARKER_PERIOD here takes its start from its  LATENCY[1] reads 60, the last marker took
                     earliest marker, and a marker past the       62 cycles", in every other round.
                     window that cannot belong to the next round
                     counts in its round and moves the start to
                     the round's earliest marker.
===================  ===========================================  ===========================================

The first empty round stays free because the interface lets one end's period change before the
other's: a far end whose period is up to three times ours sends no marker in such a round. With
the second and third counted, a gap of up to three periods plus a marker's 1,310 cycles of wait
costs at most one missed round, where release 1.0, which counted every empty round, allowed only
a doubled period. Setting the late limit of the prediction to zero also made case 2 pass, but it
lets a marker that waited and opens a round drop that round's markers that did not wait, so the
prediction is left out only where the far end's schedule may have moved. One case stays open by
reasoning and is stated in the interface: while one end's period has been written and the two
differ by up to 1,310 cycles, a marker that could belong to the open round or to the next is taken
to be of the next, and a link can miss a round. No bench run reached it here; release 1.3 met
and mended it (run record *A period written at one end first*).

The bench's far end is a model that now takes MARKER_PERIOD writes and trunk_enable as the
interface gives them, discards what reaches it while its trunk is off, and keeps a load offered
at both ends. Its own receiver never drops a member, so the far end's side of case 2 is tested by
mirror trials in which our receiver sees the other end's schedule move first. A second ``tpg``
instance as the far end was tried and dropped, because it doubled the time of every sign-off
bench run in the simulator that sign-off uses, also with its clocks held still. Sign-off's bench
holds three trials of case 2. ``make rounds`` runs 49 outside CI, and passed at seeds 1, 2 and 3
(147 trials, none lost a member or a frame). ``far_trunk_off`` passed at seeds 1 to 5.

Placed first in its sign-off run, ``far_trunk_off`` left ``long_window`` no longer starting from
power-on, and the partition's mutant 94 (``is_own`` inverted, so our own sets stop counting toward
link-up) survived, where release 1.1's bench had caught it with link 0 never up. With
``far_trunk_off`` at the end of the same run, the partition's mutants were back to one survivor
(commit 16b396e). Sign-off's coverage then listed the branch that moves a start proved early as
never reached, and ``period_far_raise`` was added for it (commit 111a1c5).

Builds
------

The first build is ``make signoff`` in a clean clone at commit 1cc5b23, started at 17:46 UTC.
The partition's layout came out identical to release 1.1's (the same DEF after its ECO), and its
whole run ended SIGNOFF PASS with 29 groups. The top's whole run ended SIGNOFF PASS with 30
groups, at +0.186 ns setup and +0.108 ns hold, where release 1.1 had +0.028 ns. The project's
clock check then failed::

  clock: core_clk, 25191 sinks, insertion 4.304 ns, skew 0.773 ns
  clock:   top register       3.531 to 4.304 ns
  CHECK clock FAIL 4.304/0.773/0.318/0 5.1/0.7/0.4/0

Both ends of the spread were the top's own registers. The band's free registers, on the tap's
own tree, arrived at 4.083 to 4.304 ns on sign-off's parasitics, against 3.757 to 4.050 ns in
release 1.1, and the registers below the merge's gate at 3.531 to 3.690 ns. The flow balances the
gates against the free registers on the placement estimate. On sign-off's parasitics the free
registers' tree, which ran through buffers of drive 4 on nets of about 0.12 pF, came out that much
later. The free registers grew from 280 to 311 with the 31 that the repair added to the skew
unit, and their tree was built anew. The top's ECO now upsizes, one at a time, the weakest
driver with the largest load on the way to the latest register, while the spread of the
registers' arrivals falls, at a level that sets a limit (the top, 0.6 ns; commit 8f44504). In a
trial session on the first build's routed top with sign-off's parasitics, six upsizes took the
spread from 0.774 to 0.568 ns.

The rest of the first build's checks passed: four-state, scan, flat (+0.126 ns setup,
+0.102 ns hold), idle power 13.03%, gates, views (within 0.042 ns of flat) and capacitance
(0.0266 pF). The build took 153 minutes and ended with an error, for the clock check.

The release build is a copy of the first build's folder in a clone at commit 8f44504, with the
partition's files kept as the first build made them. The partition's ECO skips the new step, but
a second run of it from the same inputs gave a different layout (122 nets routed again against
160), as route repair has done before, so the first build's partition and its whole run were
kept. The top was laid out again from synthesis, because its settings changed. Its arrivals came
out at 3.730 to 4.117 ns at the ECO, which then upsized nothing::

  eco: 0 clock buffers upsized, register clock arrivals 3.730 to 4.117 ns

On the release build's layouts every project check passed (``make check-all``, 40 minutes)::

  CHECK flat PASS 0.099 0
  CHECK clock PASS 4.117/0.387/0.318/0 5.1/0.7/0.4/0
  CHECK power PASS 12.94 15.0
  CHECK views PASS 0.032 0.05
  CHECK capacitance PASS 0.02661 0.0512

and ``make check-cases`` refused 11 of 11 bad inputs. Sign-off's slack and electrical groups on
the new top passed at +0.143 ns setup (``u_skew.sent[2][15]`` to ``u_skew.got[0]``) and
+0.099 ns hold. The top's whole run at commit 8f44504 passed 26 groups, but the flow had written
the partition's GDS again when it laid out the top (the same cells, other date stamps), so the GDS
no longer matched the partition's run. Its LVS ended in an error, and its DRC ran far longer than
the first build's, with the partitions checked inside the top instead of as black boxes::

  ERROR lvs          10 of 11 items passed, 1211 s
        error inside/tpg_link: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The run was stopped after 77 minutes with its DRC unfinished. The partition's whole run was then
made again at commit 8f44504 on its kept layout, and ended SIGNOFF PASS with 29 groups (setup
+0.126 ns, hold +0.102 ns, DRC 0 on 862 rules, mutants 96.7% and 100%) in 27 minutes. The top's
whole run after it, with the partitions as black boxes again, ended SIGNOFF PASS in 69 minutes::

  PASS  lvs          10 of 10 items passed, 900 s
  PASS  drc          3 of 3 items passed, 3948 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS tpg: 30 passed; not applicable: frozen, rebuilt, faults, record

Before that, the partition's bench, coverage, mutants and gate simulation were run again at commit 111a1c5 on
the first build's layouts, with the bench as it landed, and passed (mutants 96.7% of all and 100%
of control, survivor 27 only). The top's function groups at that commit on the first build's top
passed too, with survivors 8, 17, 24, 92 and 106 as in release 1.1.

Figures of the release build, with release 1.1's:

=======================================  ===================  ===================
Figure                                   Release 1.1          Release 1.2
=======================================  ===================  ===================
Partition setup and hold (sign-off)      +0.126, +0.102 ns    +0.126, +0.102 ns
Top setup and hold (sign-off)            +0.028, +0.103 ns    +0.143, +0.099 ns
Flat setup and hold                      +0.028, +0.102 ns    +0.126, +0.099 ns
Insertion, skew, slew (clock check)      4.103, 0.466,        4.117, 0.387,
                                         0.318 ns             0.318 ns
IR drop, partition and top               0.067%, 0.114%       0.067%, 0.10%
Idle power against full load             12.85%               12.94%
Top cells at synthesis (sign-off)        21,609               22,177
=======================================  ===================  ===================

Not run: ``signoff run --release``, and a whole rebuild of both levels from a clean clone at
commit 8f44504.

``runs/signoff.csv`` holds the figures that the release build's whole runs at commit 8f44504
recorded.
