Idle power
==========

The specification allows idle power of at most 15% of full-load standard-cell
power (*Plan of the trunking port group*, section Power). The placed netlists of
commit 7d84463, whose RTL is that of 2b4fd35, gave 35.8%, and about 42% once a clock
tree is counted (estimate). We gated the RTL where the idle power goes, let
synthesis infer the gates that it finds, and moved those gates onto ``scan_en`` in
the scan stage. The placed netlists now give 8.5%, and 10.5% to 13.2% with a clock
tree (estimate).

Method
------

Each build is a fresh synthesis and placement of both levels (``make FLOW_THREADS=4
flow-place-tpg_link flow-abstract flow-place-tpg``) followed by ``make check-power``.
The check runs the workload on the placed netlists, dumps the full-load window
(152.3 to 209.0 us) and the idle window (242.2 to 267.7 us), and reports
standard-cell power at the typical corner with parasitics estimated from placement
and no clock tree. For the breakdown we ran the check's session again on the same
netlists and dumps and wrote the power of every instance. Partition figures are
summed over the four instances.

The simulator gives some vector signals of the SRAM models identifier codes that
begin with ``#`` or ``$``. The timer reads a value line such as ``b0101 #_.`` as a
time, and on the committed check this gave negative sequential power and a ratio of
-21.6%, which the check reported as a pass. The check now puts a ``%`` in front of
such codes before the timer reads the dump, and fails when any group's power is
negative. Every figure below was taken on corrected dumps. The earlier runs that
stopped with ``Error: stoll`` had the same cause.

Where the idle power went
-------------------------

In idle every gate of the design is shut, so idle power is that of the free clock.
Before the changes 2,260 clock pins of the partitions (565 in each) and 1,160 of the
top sat on the root of ``core_clk``, each costing about 5.1 uW for its clock pin
alone. After them 324 (81 in each) and 186 are left.

====================  =========  =========  =========  =========
Unit                  Idle (mW)             Full (mW)
--------------------  --------------------  --------------------
\                     Before     After      Before     After
====================  =========  =========  =========  =========
``link_tx_frame``     2.98       0.38       7.13       5.86
``tpg_regs``          2.71       0.03       2.67       0.04
``tpg_dist``          2.70       0.23       6.35       5.78
``link_credit``       2.47       0.01       2.40       0.06
``link_rx_decode``    2.34       0.86       3.52       3.06
``link_tx_write``     1.80       0.06       2.87       3.16
Partition edge        1.59       0.91       9.40       8.35
``tpg_skew``          0.96       0.46       0.99       0.53
Top edge              0.86       0.41       2.57       2.65
Others                0.98       0.52       16.25      16.03
Total                 19.38      3.86       54.15      45.49
====================  =========  =========  =========  =========

"Edge" is the logic of a level outside its units: the partition's copies of the top's
time and controls, port buffers and the buffers that placement added.

Changes
-------

Every new gate takes ``scan_en`` as its test enable, and each one in front of
registers with a reset is also open while that reset is asserted, as the existing
gates are.

==  ====================================  ======================================  =====
#   Registers                             Gate open when                          Flops
==  ====================================  ======================================  =====
1   Register file event counters          their event or their clear              368
2   Framer output and skid registers      one of them would take a new value      408
3   Distributor skid buffer               a beat is accepted or held              146
4   Per-entry gates of the descriptor     their unit's gate is open, since they   none
    FIFO, frame table, length store and   now take its gated clock
    output FIFO (495 gates)
5   Skew latency capture                  the skew unit's gate is open            96
6   Credit unit                           a credit event, a count still moving,   480
                                          or the link down
7   Register file command,                an access                               153
    configuration and answer
8   Decoder frame age and count           a frame is open                         88
9   Decoder port register                 a valid word differs from the held one  144
10  Transmit edge beat fields             ``dist_ahead`` after its register       292
11  Framer ``next_high``                  a frame is queued or being written, or  64
                                          a marker is on its way
12  Framer ``turn_age``                   a turn or TIME report is open, or the   44
                                          age is not yet back at zero
13  Decoder ``rx_bb_count``               a BB_SCs or BB_SCr is received          32
14  Partition copies of enable,           the top's value differs                 24
    membership and ``BB_SC_N``
15  High 16 bits of the time base and     a carry out of the low byte, or the     32
    of its launch copy                    copy differs from the count
16  High 16 bits of the partitions' time  the top's value differs                 64
    copies
17  Decoder silence count                 the count would move                    36
18  Per-counter gates of the register     an event or a register write (22        none
    file                                  gates leave the root)
==  ====================================  ======================================  =====

Changes 1 to 9 are those of the earlier study of this record, which applied without
change. Change 10 adds the partition input ``dist_ahead``, a copy of the
distributor's ``head_valid`` for each link (*Partition interface*, section Top to
partition). A beat can only reach a beat register from a valid head, so the input is
high in the cycle before every beat, and the partition registers it before the gate.
``beat_valid`` stays on the free clock, and the other fields keep their old values
between beats, which only ``beat_valid`` qualifies. Change 11 takes the buffer write
(``beat_write``) into its enable because a frame's TIME word can go out in the first
cycle in which the frame is present, and ``next_high`` must be loaded a cycle before.
Changes 14, 16 and 17 load a register only when its new value differs, which keeps
them exact whatever their inputs do.

Synthesis now infers clock gates with ``sg13g2_slgcp_1`` and writes the hints that
equivalence needs. In the last build it found eight in the partition (36 bits) and
none at the top, where it judged the enables late or untimed (``SEQ-011``). Their
test enable comes out tied low, so the scan stage moves every gate whose test enable
is a constant onto ``scan_en`` (``scan: 8 inferred clock gates moved onto scan_en``).

Enable timing
-------------

The gates' enables were timed at the slow corner on the placed levels, with ideal
clocks. The partition times its link ports with 4.0 ns of input delay and its top
ports with 5.0 ns, more than the top's 3.0 ns (links) and 4.3 ns (streams). The
table gives the worst path other than the reset release.

=====================================  ==============================  =========
Gate                                   Worst path                      Slack (ns)
=====================================  ==============================  =========
Framer output stage                    internal (``time_low``)         1.633
Decoder port register                  ``link_rx_data`` at 4.0 ns,     1.728
                                       36-bit compare
Partition time copy                    ``top_time`` at 5.0 ns, 16-bit  1.857
                                       compare
Credit unit                            internal                        2.060
Partition copies                       ``top_bb_sc_n`` at 5.0 ns       2.123
Distributor skid buffer                ``sw_in_valid`` at 4.3 ns       3.279
Transmit edge beat fields              ``beat_ahead`` register         5.808
=====================================  ==============================  =========

A clock tree reaches a gate's clock pin earlier than the registers behind it. On the
routed partition of commit 7d84463 the same gates lost 0.16 to 1.10 ns of slack
between placement and the tree (for example the framer's frame gate, 2.764 to
1.666 ns), so every enable above keeps at least 0.5 ns.

The reset term of the enables is worse at placement. The partition's reset leaves
its synchronizer through a chain of about 35 buffers that placement repair built, so
it reaches the turn-age gate at 7.41 ns (+0.599 ns) and the frame-table gates with
+1.5 ns. The same chain sets the partition's worst setup figure, now recovery checks
at +0.144 ns against +0.614 ns before. On the routed partition of 7d84463, where the
clock-tree and repair stages rebuild the reset net, the frame-table gates had 1.85 ns.

Results
-------

=================================  ===========  ===========
Figure                             Before       After
=================================  ===========  ===========
Idle, standard cells               19.38 mW     3.86 mW
Full load, standard cells          54.15 mW     45.49 mW
Ratio, placed                      35.8%        8.5%
Sinks on the root of ``core_clk``  3,420        510
Sinks clocked per cycle, full      7,763        5,948
Idle clock tree (est.)             13.33 mW     2.45 mW
Full-load clock tree (est.)        23.15 mW     14.74 mW
Ratio with a clock tree (est.)     42.3%        10.5%
Partition cells, synthesis         14,090       14,285
Partition cells, placed            20,571       20,745
Top cells, synthesis               22,017       22,273
Top cells, placed                  27,854       28,278
Partition setup, worst (ns)        +0.529       +0.144
Top setup, worst (ns)              +0.717       +0.982
Partition hold, worst (ns)         -0.599       -0.600
Top hold, worst (ns)               +0.383       +0.381
=================================  ===========  ===========

The check's line was ``CHECK power PASS 8.5 15.0``. Hold is before repair, which
comes with the clock tree. Both testbenches pass all their runs, ``make check-scan``
passes all 24 chains, ``make check-fourstate`` passes on the RTL and the synthesized
netlists, and ``make flow-ci`` proves the partition's netlist equal to the RTL. The
mutant draws caught 24 of 30 in the partition (control 18 of 20) and 25 of 30 at the
top (control 15 of 20), against 24 and 19, and 25 and 16, before. Two survivors at
the top are gate enables: a register-file counter's enable stuck at 0, and the
receive port gate held open, which only reloads equal words but was not proved so
within the proof's minute.

The tree's share is built from the routed partition of 7d84463. With every clock net
toggling in each cycle its clock network takes 17.80 mW at the typical corner over
4,762 sinks, 3.74 uW a sink, of which 1.48 uW is the switching of the clock nets and
the rest the buffers and gates. The root net has no power in the placed figures,
because a port drives it, so each sink on the root counts 3.74 uW. A gated net is
already switched in the placed figures, so a sink behind a gate counts only the
buffers, 2.26 uW, in the cycles in which its gate passes an edge, as counted in each
window's dump. The top's trunk adds 0.54 mW (the earlier study's 10 mm at double
width with twelve ``sg13g2_buf_16``). In idle no gate passed an edge, so the tree is
510 x 3.74 uW plus the trunk. Leaving the gated part out of the full load gives an
upper bound of (3.86 + 2.45) / (45.49 + 2.45) = 13.2%.

Root-level gates
----------------

The plan's Clocks section puts a gate per partition and per top unit at the root.
They are not in the RTL, and we did not add them, because a partition's gate cannot
be closed soundly under the present specification. Its only safe condition is a
disabled link, and a disabled partition still has work that the interface
specifies:

- The receiver counts cycles without ``rx_valid`` while the link is disabled. If the
  far end falls silent meanwhile, the link sends NOS as soon as it is enabled again.
  A stopped partition would start the count from its old value and send OLS for up
  to 256 more cycles.
- Frames queued for transmit are dropped only at their turn in the dispatch order,
  so the partition must run until the other links have sent the frames dispatched
  before them, or the whole trunk stops. Held receive frames, pulses to the
  counters and the credit reset need cycles too, which the top can only see through
  a new partition output.

A stopped partition is therefore allowed only if the specification states that a
disabled link neither watches its receive port nor keeps its place in the dispatch
order, and the partition reports when it is quiet. Even then the gate saves nothing
in the specified idle case, in which every link is enabled and decodes and sends
idles. At the top, the time base, the skew rounds, the request synchronizer of the
register file and the distributor's and merge's partition inputs run in every
cycle, so a root gate of their units could never close, and the merge and the
distributor already gate the rest.

Not run
-------

No clock tree, routing or extraction was run on the changed RTL, so every figure is
an estimate from placement, and the tree's share rests on the partition's tree at
7d84463 and a model of the top's trunk. The skew unit's send and round counts
(48 flops, about 0.4 mW with the tree) are still on the free clock. Gate-level
simulation from random starts, coverage and the top's equivalence were not run on
the changed RTL, and neither was the sign-off command's power check. The workload
was not run at line rate, and its idle window still runs the links at a word a
cycle.

Routed layouts
--------------

Once both levels were routed with their clock trees, ``make check-power`` ran the
workload on the routed netlists with sign-off's extracted parasitics of the typical
corner (layouts of commit 3c6bf83, activity on 100% of the pins):

==========================================  ============  ============  =======
Build                                       Idle (mW)     Full (mW)     Ratio
==========================================  ============  ============  =======
Placed, no tree (above)                     3.86          45.49         8.5%
Routed, with both trees, extracted          7.57          89.63         8.45%
==========================================  ============  ============  =======

The check's line was ``CHECK power PASS 8.45 15.0``. Both windows roughly doubled
with the trees and the extracted wires, so the ratio held where the placed estimate
put it, under the 10.5% to 13.2% that the tree model had allowed for. The workload's
idle window still runs the links at a word a cycle.
