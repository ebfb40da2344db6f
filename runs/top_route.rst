Top route
=========

These runs took the top from placement through its clock tree, global and detailed routing,
fill and GDS for the first time, with the routed partition's LEF and timing views. Each was
run with ``make FLOW_THREADS=6 flow-final-tpg`` (8 threads from the level-by-level trees on)
and judged on the stage reports of ``build/tpg/reports``. From placement to GDS the top takes
about 9 minutes, and the partition before it about 6.

Clock tree
----------

``core_clk`` now enters over the middle of the four partitions' clock pins (x = 2,231 um),
on Metal4 at twice its width and 16 um long, so that the root buffer in the top row takes it
by vias alone. The root buffer drives the run down to the channel north of the partitions,
where two buffers, one above the other, each drive one 940 um half of the H tree on Metal5.
Midway between each pair of partitions one buffer for each partition drives its 470 um arm
down to the partition's pin on Metal4. Every net from the port to the partition pins has the
``clock_trunk`` rule of twice the width and spacing, and the trunk cells are held in their rows
before the rest is legalized.

The band's registers hang on a tap of their own below the root. The tree builder makes their
leaves below each clock gate, gate level by gate level from the innermost outwards, and then
below the tap. Buffers ahead of the tap then bring the middle of the band's arrivals to the
partition pins' latest arrival plus the middle of the partition's own leaves (from its routed
clock report), so that the band's registers meet the partitions' registers rather than their
pins. The first repair round on extracted wires evens this out again, adding or taking off
buffers ahead of the tap.

Faults met on the way, each found on the routed top:

- The die pin was on Metal2 and the two half buffers stood side by side, so 6 um of Metal2 and
  a 39 um Metal3 jog were off the trunk's rule. The pin is now on Metal4 and the half buffers
  are stacked under the run.
- A clock gate of the merge output FIFO drove its first tree buffer 0.4 mm away with an edge
  of 0.413 ns, over the 0.4 ns limit. Every gate now moves to the middle of its registers
  before its tree is built.
- Extraction prices the band's tree about 0.35 ns slower than the placement estimate. The
  delay chain had been sized on the estimate and could only grow, so the band came 0.39 ns
  late. The tap is now joined to the net ahead of the buffer that it drops.
- Limiting every tree buffer to 200 um apart (to keep the tap's net under 0.24 pF) deepened
  the band's tree by 0.8 ns. The band then arrived 1.5 ns after the partitions' registers and
  hold repair added about 5,000 cells. That limit was dropped. The tap's net is instead split
  into four, each quarter with a buffer halfway to its loads, and only the trees below the
  gates keep a limit of 300 um.
- One arm buffer for two partitions drove 0.253 pF extracted. Each partition now has its own.
- With the gated RTL, trees built in one pass below all gates at once left the registers
  straight below a unit's gate 0.86 ns ahead of those below the unit's per-entry gates (1.03
  ns in the partition). The trees are now built level by level.

The table follows the top through these runs. The partition's registers behind its pins are
the pins' arrivals plus the spread of the routed partition's own leaves. The first three
columns have the RTL before the idle-power gating, the last three the gated RTL.

==================================  ============  ============  ============  ============  ============  ============
Top, slow corner, extracted         First tree    200 um limit  Tap split     One pass      By levels     Final
==================================  ============  ============  ============  ============  ============  ============
Partition pins (ns)                 0.567-0.572   0.571-0.585   0.573-0.586   0.542-0.571   0.531-0.554   0.551-0.563
Band registers (ns)                 2.634-2.938   3.564-3.890   2.309-2.580   1.860-2.718   2.308-2.998   2.268-2.967
Partition registers (ns)            2.35-2.56     2.35-2.58     2.35-2.58     1.80-2.80     2.40-2.79     2.42-2.91
Skew through both levels (ns)       0.59          1.54          0.27          0.94          0.69          0.70
Trunk segments off the rule         2             2             0             0             0             4
Clock nets over 0.24 pF             1             0             5             0             1 + 1         0
Setup / hold (ns)                   +0.714/0.052  +0.662/-      +0.695/0.098  +0.833/0.103  +0.685/0.103  +0.320/0.102
Cells of the top                    35,140        39,079        33,112        33,987        34,374        34,354
==================================  ============  ============  ============  ============  ============  ============

The skew through both levels in this table is read off the two levels' own clock reports
(placement of the partition's leaves by its own report), and the flat timing check gives the
figure that counts. "1 + 1" is one net over the limit in each level; route repair now splits a
clock net that extraction finds over the limit, which cleared both.

Partition on the gated RTL
--------------------------

The idle-power gating put many registers behind gates that hang below other gates (the
descriptor entries below the descriptor unit's gate). Trees built in one pass below all gates
left the partition with 1.03 ns of skew, and 0.37 ns once built level by level. Two of the
tree builder's nets then came to 0.251 and 0.254 pF extracted, over the 0.24 pF limit, and
sign-off failed the partition's electrical group on them. Route repair now splits such a net:
the farther half of its loads gets a buffer of the driver's size, which took the skew to
0.482 ns (flow) and cleared the limit.

Sign-off runs
-------------

The partition's whole run on its final layout (``signoff run signoff/tpg_link.toml --record``)
ended::

    PASS  drc  ...  PASS  lvs  11 of 11  ...  PASS  mutants  ...  PASS  ir  2 of 2
    OPEN  goals  0 of 1 items passed
            fail bench_line_rate_mbytes_per_s: 672.1 (at least 826)
    SIGNOFF OPEN tpg_link (not signed off): 28 passed; open: goals

with setup +0.225 ns and hold +0.094 ns, clock skew 0.502 ns over its own registers, 0 router
and 0 DRC violations, and 0.07% static IR drop.

The top's first whole run, on the layout before its ECO, failed setup by 0.079 ns on four
paths from the merge's ``awake`` register, 13 pins over the 0.9 ns slew limit on the
``scan_mode`` net and a tie-high net, and 12 APB inputs that no register reads. The ECO stage
(``flow/stages/eco.tcl``) read that run's parasitics, saw the same -0.082 ns, repaired limits
with ``scan_en`` and ``scan_mode`` let free and then setup and hold, and routed 812 nets again.
The unread inputs were listed with their reason. The second whole run, on the final layout,
passed 25 groups (slack with all 48 items, clocks, ir, power, mutants, gatesim, equiv and rtl
among them) and failed electrical on one net::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 6 pins over; worst _3935__tree3_10/A 1.089 ns (at most 0.9)
    PASS  slack        48 of 48 items passed
    PASS  mutants      2 of 2 items passed

That net is a tie-high cell's buffer tree to the reset pins of 4,830 registers that have no
reset, which never switches and which limit repair leaves alone. The run's DRC was still
running its flat decks after about two hours, one thread each on the whole die, and was
stopped before the work was landed, so the top's DRC, LVS, levels, goals and record are not
judged on the final GDS.

Still open
----------

- The band's own registers spread over 0.70 ns (2.268 to 2.967 ns): the registers straight
  below the merge's and the distributor's gates come earliest, and the free registers at the
  far west end of the band (partition status and skew inputs near link 0) latest. With the
  partition's leaves the skew through both levels sits at the 0.7 ns limit.
- Four segments of the H tree are on Metal3 (3.6 to 88.5 um, on the halves and two arms) where
  the router reached the trunk buffers' pins through the crowded channel, and eight in the
  partition (seven of 3 to 6 um at pins, one of 42.9 um on the transmit band's branch). The
  rule of twice the width holds on every Metal4 and Metal5 segment. Routing those nets again
  on their own made it worse (26 segments at the top), so that step was not kept.
- Setup at the top fell from +0.685 ns to +0.320 ns between the last two runs, where the split
  clock nets and a new partition abstract changed the paths into the partitions. It is met.

The sign-off command's antenna check reads the view, not the partitions' wires behind it. We
therefore also ran the kit's antenna deck on the top's merged GDS (partitions included) with
its diode credit taken out, so that a gate counts as protected only by a diode on its own net
(a copy of the deck edited outside the repository, 39 minutes on one thread). It reported 0
violations on the final GDS of commit 3c6bf83. No corner beyond the flow's slow and fast
scenes was timed in the flow.

Both levels were later built again from the committed files, with the tie cells, the band's
clock tree and the flat scan timing reworked; the record *Closure on a rebuilt layout* takes
over from here, and the open items above are settled there but for the trunk's segments.
