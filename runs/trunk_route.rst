Drawn clock trunk
=================

These runs took both levels from floorplan to GDS with the clock trunk drawn as a stage of its
own, and with the trees below the units' clock gates split so that a gate's registers meet the
registers of its inner gates. Each was run with ``make FLOW_THREADS=8 flow-views-tpg_link
flow-final-tpg`` (the partition and the top together take about 6 minutes). The last layouts
were then read by ``signoff run ... --only slack,clocks,electrical,parasitics,routing,antenna``
at both levels, by ``make check-clock`` on those runs' parasitics, and by sign-off's ``drc``
group on the partition (``--only drc``), which passed with the kit's main and extra rules in
644 s.

Trunk
-----

The trunk report had found 11 of 119 segments off the rule. Nine were Metal4 pieces of the
default 0.2 um width, 0.4 to 2.2 um long, where the router tapered the wide wire into the
buffer pins, and two were Metal3 jogs at the top (28.0 and 3.6 um) where the router went
round the via stacks that join the grid's TopMetal1 straps to the rails. In the partition a
3.1 um Metal3 piece at the root buffer was 0.1 um over the stub allowance.

The trunk is now drawn wire by wire (``flow/lib/trunk.tcl``) just before detailed routing, in
place of its global routes. Each trunk net is a comb: a spine on Metal4 where its pins spread
north and south, on Metal5 where they spread east and west, with one tooth on the other layer
to each load. A cell pin is reached by a stack of the kit's minimum-area vias (``Via1_*_s``,
``Via2_YX_s``, ``Via3_XY_s``), so that the net has no wire below Metal4 at all. The spine
starts at the point of the driver's pin nearest to its loads, in the middle of the row, and
every wire is checked against the grid's shapes and the trunk drawn so far before it is kept.
A tooth that would cross a strap's via stack steps aside by at least a wire and a space, runs
past the stack and crosses back on the spine's layer near its pin. That happens twice at the
top: on the arm to ``u_link2``, whose clock pin lies under a VSS strap, and on the west half's
tooth to the arm buffer of ``u_link1``. The router then loads the drawn wires and routes every
other net round them.

Two tries failed on the way:

- Drawn before global routing, the trunk nets had no global routes, and the estimates of
  that stage left out their wires (``GRT-1271``). Insertion in the partition read 3.032 ns
  there against 2.797 ns with global routes, and hold repair worked on wrong clock arrivals
  (fast-corner hold 0.024 ns). The drawing moved to the detailed-route stage.
- A jog one pitch beside its own tooth stood 0.08 um from it. The router keeps a drawn wire
  only while it breaks no rule, so it routed ``clock_trunk_half_west`` anew and left 8 Metal3
  segments on it. A jog now keeps a wire and a space from the tooth. The router's checker,
  run on both levels' drawn trunks before routing, then found no violation on a trunk net.

Skew
----

The per-register arrivals, grouped by the first clock gate above each register, showed where
the 0.591 ns came from. In the routed partition the 85 registers straight below the
descriptors' gate arrived at 2.422 to 2.434 ns, and the registers behind its 41 per-entry
gates at 2.60 to 2.77 ns. In the top the merge's and the distributor's own registers arrived
at 2.83 to 2.95 ns, and those behind their inner gates at 3.00 to 3.20 ns. The tree builder
takes an inner gate's clock pin as one sink, so the inner gates' registers come a gate and a
tree later than the outer gate's own. The taps and the band were already balanced as a whole,
so this spread stayed inside each unit.

A gate that clocks inner gates as well as registers now gets two buffers before its tree is
built, one at the middle of its registers and one at the middle of its inner gates, and the
tree builder takes each as a root of its own. The earlier group then gets delay buffers ahead
of its buffer until the two meet. A first version put only the registers behind a buffer: at
the top that buffer became a sink at the inner gates' level, and the merge's and the
distributor's registers came 0.4 to 0.6 ns after the inner gates' ones instead of before.

=============================================  ==================  ==================
Slow corner                                    Before              After
=============================================  ==================  ==================
Trunk segments off the rule (check-clock)      11 of 119           0 of 33
Insertion delay through both levels            3.533 ns            3.774 ns
Skew through both levels                       0.591 ns            0.499 ns
Clock slew                                     0.300 ns            0.293 ns
Partition's own skew (flow, extracted)         0.479 ns            0.341 ns
Partition setup, hold (flow)                   +0.521, +0.095 ns   +0.518, +0.102 ns
Top setup, hold (flow)                         +0.648, +0.107 ns   +0.879, +0.098 ns
Partition setup, hold (sign-off)               +0.275, +0.093 ns   +0.468, +0.095 ns
Top setup, hold (sign-off)                     +0.447, +0.106 ns   +0.742, +0.086 ns
=============================================  ==================  ==================

The figures before are those of *Closure on a rebuilt layout* (the top after its ECO). The
flow's setup and hold are the worst over both modes at the slow and fast corners. The
arrivals after, from ``make check-clock``::

    clock:   top register       3.275 to 3.774 ns
    clock:   u_link0 register   3.377 to 3.726 ns
    clock:   u_link0 sram       3.329 to 3.562 ns
    CHECK clock PASS 3.774/0.499/0.293/0 5.1/0.7/0.4/0

The insertion grew by 0.24 ns, because each split unit is balanced to its later group and
the partition's taps and the band follow the latest one.

Root-level gates
----------------

The top's clock script finds a root-level gate by query: the ``sg13g2_slgcp`` cell that drives
a partition's clock pin, through any buffers. Without such gates it builds the H tree as
before. With one for each partition it places the four gates 30 um apart in the row under the
root buffer, moves each along its row until its output and the drop below it keep clear of the
grid's straps, and gives each partition its own arm: a buffer beside the gate, a buffer at the
tree's level under it, and a buffer at the pair's middle that drives the last 470 um. The
four arms have the same cells and about the same length.

This path was tried on a copy of the placed top with four gates put in front of the
partitions' pins by a scratch script, since the RTL with the gates is not in yet. The clock
stage ran, the partition pins were clocked at 1.019 to 1.029 ns on its placement estimate
against 0.674 to 0.679 ns without gates, and the drawn trunk (20 nets) had no segment off the rule and no violation in
the router's checker. That trial found the second tooth at a junction laying a second via on
the first; it now starts on the first one's via. The trial was not routed or timed past the
clock stage.

Not checked
-----------

- The global route of the top overflowed by 1,039 tracks in 914 gcells, against 34 before,
  nearly all horizontal in the channel along the partitions' north edges and on signal nets.
  The top was placed anew on the partition's new views, whose clock arrives 0.3 ns later.
  Detailed routing ended with no violation and sign-off's routing check passed, but the cause
  was not run down.
- The partition's branches into its bands are still routed by the router, and the flow's own
  report of ``clock_trunk_nets`` there lists 4 Metal2 and Metal3 pieces on them. They lie past
  the first branch, where the trunk rule ends.
- The skew of 0.499 ns leaves 0.2 ns to the limit. The top's band now spans 0.5 ns on its
  own (3.275 to 3.774 ns).
- Sign-off's ``drc`` group on the top (``--only drc``) was stopped after 58 minutes, before its
  extra rules had finished, so the top's drawn trunk is checked only by the router's checker
  and sign-off's ``routing`` group. The top's ECO was not run again. Flat timing (``make check-flat``), the idle power
  (``make check-power``), the stricter antenna deck of *Closure on a rebuilt layout* and the
  whole sign-off runs were not run on these layouts. The delay buffers of the split trees add
  clock power that runs in the idle case too.
