Closure on a rebuilt layout
===========================

Both levels were built again from the committed files on a new machine, and the top's whole
sign-off run was taken to its end. On the way the rebuild showed two faults of the flow (a tie
net and a clock split that stacked), and the band's clock tree was reworked until the skew
through both levels met 0.7 ns. The runs below used ``make FLOW_THREADS=8`` (10 for the last
top run) and were judged on sign-off's own parasitics before the top's ECO, with the project's
clock and flat timing checks pointed at those runs.

Tie cells
---------

The registers without a reset take their reset pin from a tie-high cell. At the top that is
one net of 4,830 pins, and detailed placement built a buffer tree below it like the reset
trees. A tie output has no timing arc, so the first limit repair sized the tree as a constant
net (``sg13g2_buf_1`` throughout), and sign-off found 6 pins at 1.089 ns against the 0.9 ns
slew limit. A tie net of more than 8 pins now gets a copy of its tie cell for each group of at
most 8 loads, placed among them: 1,024 copies at the top, none in the partition, whose tie nets
are all small. The first rebuild named each copy and its net alike, which sign-off's netlist
readers refuse::

    ERROR gatesim  ... Cannot add cell `\_3935__tie_1' because a signal with the same name was already created
    FAIL  parasitics  985 of 33241 loaded nets have no or partial parasitics

The nets are now named ``_tied_N``, and the tie net's slew misses are gone.

Band clock tree
---------------

The rebuilt top, with the flow of commit 79ba880, came to 0.950 ns of skew through both levels
(``make check-clock`` on sign-off's parasitics). Its band registers spread from 2.374 to 3.324
ns, against 2.512 to 3.156 ns in the partitions. The reasons, read off the registers' clock
paths:

- The free registers of the band (182, with no clock gate, spread over 2.9 mm) hang on the band
  tap's tree, whose 0.7 mm branches were over the capacitance limit once extracted. Route
  repair split such a net by a buffer at its far loads' middle, which for a net of two loads is
  the far load itself, so the same wire was split again in the next round: one branch carried
  four split buffers in a row (about 0.4 ns) and the ECO added a fifth.
- The registers below the merge's and the distributor's gates arrived first (2.37 to 2.61 ns),
  since the tree builder takes a gate's clock pin as one sink.
- The skew unit's gate drove its first tree buffer 0.2 mm away with one drive strength, an edge
  of 0.407 ns against the 0.4 ns clock slew limit.

The fixes went in one at a time. Route repair now puts the buffer halfway to the far loads at
the top, the outer gates get delay buffers until their registers' middle meets the latest of
the gates and the free registers, and a gate whose tree starts over 50 um away gets a drive
buffer. The band tap's tree was then given a repeater distance, and the partition's taps a
longer delay chain so that the partitions meet the deeper band.

==================================  ==============  ==============  ==============  ==============
Top, slow corner, extracted         Rebuilt         Halfway split,  Repeaters every Partition taps
                                                    gates balanced  300 um          +6, repeaters
                                                                                    every 600 um
==================================  ==============  ==============  ==============  ==============
Band registers (ns)                 2.374-3.324     2.573-3.519     3.206-3.679     2.962-3.547
Partition registers (ns)            2.512-3.156     2.512-3.156     2.512-3.156     2.942-3.517
Skew through both levels (ns)       0.950           about 1.0       about 1.17      0.605
Split buffers on one path           4 (+1 ECO)      2               0               0
Sign-off before the ECO             slew fails      setup -0.127,   slew fails      slack, slew
                                                    port skew fails                 and clocks pass
==================================  ==============  ==============  ==============  ==============

The skew in the first and last columns is ``make check-clock``; in the two middle ones it is
read off the registers' arrivals, since the flat check was not run on those layouts. A run
with partition taps at +6 and repeaters every 300 um, in between, came to 1.116 ns: its band
was as deep as in the third column, and its free registers reached 4.096 ns. At 300 um the free
registers sat 16 levels below the tap; at 600 um the tap's tree needs no split after routing
and the band stays within 0.6 ns. The partitions' registers spread over 0.53 ns on their own,
so the band has to sit within theirs to meet 0.7 ns, and there is little margin.

Flat timing of the scan inputs
------------------------------

Flat timing had failed on paths from ``scan_in`` ports on the west edge to the scan inputs of
partitions 2 and 3 in the functional mode (-0.077 ns on the rebuilt layout, -0.141 ns before),
where the top's own run with the partition's timing view passed them. The top part of such a
path took 2.86 ns through weak inverters and buffers across 2.3 mm, and the top's repair saw no
miss. The flow now adds 0.4 ns to the scan inputs' functional budget while it repairs. Flat
timing then passed in every mode and corner (setup +0.202 ns, hold +0.082 ns, before the ECO).

Benches
-------

The errors run failed with bench seeds 2 and 4, and the bench took different paths in the two
simulators. Both were faults of the bench, found and mended as the commit messages of
d4f8404 and 9f37274 describe: a slow frame that changed the link's latency, a spoiled frame
ordered against an estimate, a two-state simulator's event waits that returned at once, and
random draws whose order depended on argument evaluation. With the runs alike in both
simulators, two checks turned out stricter than the interface and were brought to its wording.
The new draws let one top mutant through that the old ones had caught (link 1 never dropping a
queued frame in its turn), since only link 3's PCS ever stalled. The link-drop run now stalls
each link in turn, a new case cuts one link while another holds the turn, and the errors run
ends with four frames that underrun mid-frame. That also caught two control mutants that had
always survived (a hold cleared early, and underruns never counted), and one in the partition.

Sign-off runs
-------------

The partition's whole run on its final layout (``signoff run signoff/tpg_link.toml --record``)
ended::

    PASS  mutants      2 of 2 items passed, 333 s
    PASS  drc          3 of 3 items passed, 743 s
    OPEN  goals        0 of 1 items passed, 0 s
    SIGNOFF OPEN tpg_link (not signed off): 28 passed; open: goals

with setup +0.275 ns, hold +0.093 ns, 0.07% static IR drop, 27 of 30 mutants caught (19 of 20
in control logic), LVS 11 of 11 and 0 DRC violations over 862 rules. The top's whole run after
its ECO (``signoff run signoff/tpg.toml --record``) ended::

    PASS  lvs          10 of 10 items passed, 473 s
    PASS  mutants      2 of 2 items passed, 517 s
    PASS  drc          3 of 3 items passed, 2439 s
    OPEN  levels       0 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN tpg (not signed off): 28 passed; open: levels, goals

with setup +0.447 ns, hold +0.106 ns, 0.11% static IR drop, 27 of 30 mutants caught (17 of 20
in control logic) and 0 DRC violations over the kit's main and extra rules. Its only open items
are the line-rate goal and the partition's level, which is open on the same goal. The top's DRC
reads the partition as a black box, passed by the partition's own run. A run of the top with
the extra rules left out, on the same layout and an earlier bench, ended the same way (DRC in
730 s). Both runs above used the bench of commit e9fa6af. The project's
checks on these runs (``make check-all``):

=====================================  ============  ===========================
Check                                  Limit         Final layouts
=====================================  ============  ===========================
Flat setup, hold (worst mode, corner)  0 ns          +0.274 ns, +0.093 ns
Insertion delay                        5.1 ns        3.533 ns
Skew through both levels               0.7 ns        0.591 ns
Clock slew                             0.4 ns        0.300 ns
Trunk segments off the rule            0             11 of 119
Idle against full-load power           15%           8.59%
Four-state, scan shift                 pass          pass, 4 + 20 chains
=====================================  ============  ===========================

The kit's antenna deck with its diode credit taken out, so that a gate counts as protected only
by a diode on its own net (a copy edited outside the repository, as in *Top route*), found 0
violations on the merged final top GDS in 22 minutes on one thread. CI in a clean clone with an
empty HOME passed its six steps in 10.1 minutes (commit e9fa6af).

Not checked
-----------

- Density rules were not run at either level (sign-off's default for a block).
- The trunk rule still has 11 segments off it: 9 narrow Metal4 pieces of 0.4 to 2.2 um where
  the router reached the trunk buffers' pins, a 28 um and a 3.6 um Metal3 jog at the top, and
  a 3.1 um Metal3 piece in the partition.
- The experiments in the table were not taken through the ECO or a whole sign-off run.
