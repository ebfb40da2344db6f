Partition route
===============

This run took ``tpg_link`` from placement through the clock tree, global and detailed
routing, fill and GDS, and wrote its routed LEF and timing views for the top. It was run with
``make FLOW_THREADS=6 flow-views-tpg_link`` with ``DESC_DEPTH`` at 44. The RTL changed
several times during the work, and the outline was derived again at 44 descriptors (the
record *Outline at the final descriptor depth*), so the runs compared below do not all share
one netlist or one outline. The final layout is on the 910.39 x 1,897.56 um outline with its
200 um lane, and the RTL of commit 4697251. From the placed netlist to the views it took 4.7
minutes on 6 threads, and synthesis takes about a minute more.

==================================  ======================================  ========
Stage                               Script                                  Time (s)
==================================  ======================================  ========
Floorplan to detailed placement     ``flow/stages/*.tcl`` as before          36
Clock tree                          ``clock.tcl``, ``tpg_link/clock.tcl``    33
Repair on propagated clocks         ``clock_repair.tcl``                     25
Global route                        ``groute.tcl``                            5
Repair on global routes, reroute    ``groute_repair.tcl``                    34
Detailed route                      ``route.tcl``                            39
Three repair rounds on extraction   ``route_repair.tcl``                     53
Extraction, reports, files, GDS     ``final.tcl``, ``gds.py``                15
Three timing views and the LEF      ``abstract.tcl``                         36
==================================  ======================================  ========

Each stage's report comes from a session of its own. Repairs made in the session that built
the tree, or that rerouted nets, were timed on parasitics that a new session did not
reproduce: a fresh session found 263 hold misses after one such repair, and a recovery path
0.7 ns shorter than the repairing session had seen.

Clock tree
----------

The plan's trunk (Clocks, resets and power) runs from ``core_clk`` at the north end of the
side lane down the lane on Metal4, in two halves of about 915 um so that each stays under
the 0.24 pF limit: a root buffer under the pin drives the north half and a repeater in the
middle of the lane the south half. Each band (top interface, receive, transmit, link) has a
tap on the trunk whose branch runs west on Metal5. Trunk and branches carry the rule of twice
the width and spacing. The tree builder then makes the leaves in two passes, first below
each clock gate and then below each tap. A single pass on all the nets built each tree alone
and left 1.41 ns of skew between free and gated registers. The second pass sees through the
gates to their registers.

Five more faults showed up on the way:

- All 89 clock gates sat in the top-interface band, up to 1.2 mm from their registers. The
  floorplan fenced every register reached from a north pin into that band, and ``scan_en``
  reaches every gate. The test pins are now left out of that search.
- Gates whose registers lie in several bands (the descriptor and read-port gates) hung
  trees round the receive macros through the lane. Their skew at global route was 0.88 ns.
  Such gates are now copied, one for each band (four copies).
- A gate has one drive strength, and where its tree began with several buffers the routed
  edge at them reached 0.49 ns, over the 0.4 ns limit. Each gate with more than one load now
  drives a buffer of its own.
- The bands' trees differ in depth, so buffers ahead of the taps even them out. They were
  first measured on a trunk priced at the normal width, because its rule came after the
  measurement, and the top band ended 0.2 ns late at global route (skew 0.399 ns, and
  0.306 ns with the rule assigned first).
- Even so, the placement estimate prices the south half of the trunk slower than it routes,
  and the transmit and link bands came 0.15 ns early after extraction (skew 0.398 ns). Every
  tap now gets at least one buffer ahead of it, and the first repair round on extracted
  wires adds to these chains, so the trunk itself is never touched again. Skew fell to
  0.319 ns, and insertion rose to 1.987 ns.

The SRAM clock pins hang one level up their trees, in place of the leaf buffer that the tree
builder gives each of them, wherever the net above stays under 0.2 pF. The macros are then
clocked ahead of their registers, the read data has more of the cycle, and hold into the
macro inputs needs less padding.

======================================  =============  =============  =============  =========
Tree (slow corner, late arrivals)       Per net        Two passes     Gates copied   Final
======================================  =============  =============  =============  =========
Wires                                   placement      global route   global route   extracted
Insertion delay (ns)                    2.137          2.399          1.768          1.987
Skew, registers and SRAM pins (ns)      1.410          0.877          0.399          0.319
Clock slew (ns)                         0.314          0.291          0.290          0.256
======================================  =============  =============  =============  =========

In the final tree the registers arrive between 1.781 and 1.987 ns and the SRAM clock pins
between 1.669 and 1.818 ns. Each receive macro's read clock comes 0.135 ns (high) and
0.106 ns (low) ahead of its first capture register, and each transmit macro's 0.012 ns and
0.113 ns. Sign-off reads 84.2 ps of clock slew at the typical corner against its 150 ps, and
0.096 ns of skew between port registers against 0.5 ns.

Every segment of the trunk, from ``flow/stages/final.tcl`` (``reports/13_trunk.rpt``),
summed by net, layer and width. All other pieces of the trunk's nets are pin access or via
patches, of 1.9 um at most on the trunk up to its first branch:

::

  core_clk                 pin drop, Metal2 1.88 um and vias, from the 4 um Metal4 pin
  clock_trunk_north        Metal4  0.400 um    913.86 um
  clock_trunk_south        Metal4  0.400 um    915.12 um   Metal5 0.400 um  14.28 um
  clock_branch_top         Metal5  0.400 um    166.40 um   Metal4 0.400 um  18.00 um
  clock_branch_rx          Metal5  0.400 um    427.76 um   Metal4 0.400 um 113.66 um   Metal3 0.200 um 42.00 um
  clock_branch_tx          Metal5  0.400 um    587.92 um   Metal4 0.400 um 129.77 um   Metal3 0.200 um 16.96 um
  clock_branch_link        Metal5  0.400 um    625.68 um   Metal4 0.400 um 114.80 um

The trunk up to its first branch is on Metal4 at twice the width. The receive and transmit
branches keep 59 um on Metal3 at the normal width, where they reach the gates of their band.

Routing
-------

Every net between the bands passes the macros in the side lane. On the first netlist and the
870 um outline, 519 nets crossed the stretch beside the low receive macro, 177 um of lane
and about 740 vertical tracks on Metal2 and Metal4, and 638 at the later RTL. The first
global route, with Metal2 reserved at 65% everywhere, overflowed there:

::

  [INFO GRT-9010] 1822 gcell edges exceed the adjusted capacity by 3780 tracks; all have free tracks.

The lane has few cells, so it now keeps its Metal2 and Metal4 nearly whole, and only the
bands west of it hold back 62% of Metal2 for their pins. The 3.8 um strip between the macros
and the west edge, which the router took as a second way past them with 15 nets on 8 tracks,
is blocked for signals. On the 870 um outline the final global routes still left 3 edges one
track over the reserve. The 200 um lane of the new outline routes with none.

The reset and scan-enable trees from placement had been strung with up to 47 repeaters
between the reset synchronizer and a register. Extracted, the worst recovery path missed by
0.62 ns. At global route those repeaters are now taken off (370 in the final run) and the
limit repair buffers the trees once on their routes. Sign-off reads 0.54 ns of recovery
slack.

Each input pin has a diode beside it (154), because the top's wires reach the gates behind
the pins and the partition's abstract does not show them. The clock pin has none. Antenna
repair on the global routes found nothing to mend. The detailed router cured 160 nets with
166 metal jumpers, and the repair rounds one more.

Sign-off then found slews of up to 2.4 ns on the ``scan_en`` nets, which case analysis holds
still in both modes, so that the flow's timer never saw them, a load of 253 fF, and one port
without a buffer:

::

  fail slew/func/slow_1p08V_125C: 34 pins over; worst rebuffer87/A 2.413 ns (at most 0.9), u_desc.u_gate.u_cell_rx/SCE 2.413 ns (at most 0.9)
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew12802/X 253.1 fF (at most 240)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: link_tx_ready

Every port that switches now gets a buffer at placement. ``scan_en`` is let free for the
limit repairs, and the final report reads the limits with it free. The limit repairs keep
20% in hand, because sign-off's slow corner takes the extraction rules' capacitance times
1.12. After detailed routing three rounds of repair on extracted wires reroute only the nets
that they change (173, 36 and 4 nets in the final run). The last failure before the third
round:

::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst max_cap15988/A 1.021 ns (at most 0.9), load_slew14319/X 0.9767 ns (at most 0.9)

Sign-off also wrote no netlist that Yosys could read at first, because the reset and
scan-enable trees named each buffer and its output net alike (``_0675__tree1_1``), which
stopped the rtl, structure, crossings, equiv, power and ir checks. The nets are now named
``_branch``.

Before and after
----------------

===============================================  =======  =======  =======  ========  =====  =========
Run                                              WNS      TNS      Hold     Overflow  DRC    Cells um2
===============================================  =======  =======  =======  ========  =====  =========
870 um: first global route, Metal2 at 65%        -0.371   -4.763   -0.174   3780      -      484,243
870 um: lane keeps Metal2, bands 62%             -0.223   -0.223   -0.186   1188      -      484,791
870 um: first detailed route                     0.000    0.000    0.026    4         0      495,925
870 um: new RTL, placement repeaters on trees    -0.619   -0.701   0.060    -         0      495,681
870 um: tree repeaters rebuilt                   0.000    0.000    0.066    3         0      493,626
870 um: port buffers, one repair round           0.000    0.000    0.077    -         0      515,088
870 um: gate buffers, three rounds               0.000    0.000    0.104    3         0      500,693
910 um outline                                   0.000    0.000    0.102    3         0      504,421
910 um: taps evened out on extraction (final)    0.000    0.000    0.102    0         0      503,837
===============================================  =======  =======  =======  ========  =====  =========

Timing is the flow's own, on the extraction rules at nominal, over both modes at the slow
and fast corners. The first two rows are global-route figures before repair, the others
after routing. Overflow is counted against the reserved capacity after the repair on global
routes, and none of it exceeded the tracks.

Final figures
-------------

================================  ==========================  ===========================
Figure                            Flow                        Sign-off
================================  ==========================  ===========================
Setup WNS, TNS (slow, func)       +0.592 ns, 0                +0.508 ns, 0
Recovery (slow)                   met                         +0.537 ns
Hold (fast)                       +0.102 ns                   +0.097 ns
Global-route overflow             0                           -
Router violations                 0                           0 (routing, 6 of 6 pass)
Antenna                           0                           pass
Slew, capacitance, fanout         0, 0, 0                     19 of 19 pass
Insertion delay, skew             1.987 ns, 0.319 ns          clocks 10 of 10 pass
Cells, area                       23,266, 503,837 um2         503,840 um2
================================  ==========================  ===========================

Utilization
-----------

At ``DESC_DEPTH`` 44 the partition placed 443,352 um2 of cells (20,439) on the 870 um
outline, 59.4% of its own core, outside the floorplan check's 55.4 +/- 2 points, and 55.3%
flat over the die with the top's cells at their last placed area. On the new outline it
places at 55.1% of its own core and 52.2% flat (the record *Outline at the final descriptor
depth*). Routed, it holds 503,837 um2 of cells, 58.5% of its core, and 54.6% flat with the
top at its placed 638,945 um2.

Sign-off
--------

``signoff run signoff/tpg_link.toml --only slack,clocks,electrical,placement,macros,grid,routing,antenna``
on the final layout gives SIGNOFF PARTIAL with all 8 groups passed. The whole run on the
same layout took 27 minutes and passed 27 groups, DRC (3 of 3, density not checked) and LVS
(11 of 11) among them, with the SRAMs as the kit's black boxes:

::

  OPEN  mutants      1 of 2 items passed, 391 s
          fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for tpg_link: run once with --record, and commit it
  SIGNOFF FAIL tpg_link (not signed off): 27 passed; failed: record; open: mutants

The mutant survivors stand on the pending list. A second whole run with ``--record`` wrote
the figures to ``runs/signoff.csv`` and ends in SIGNOFF OPEN: 27 passed, mutants open. The
first whole run, on the 870 um outline, had failed the bench's hold-off run on the RTL of
that time, and could not read the netlist for the name clash above.

Not checked
-----------

The top's antenna deck, which sees the partition's inputs with the top's wires, was not run.
The flow times both modes at the slow and fast corners with the extraction rules at
nominal, while sign-off's slow corner takes 12% more capacitance. The views carry no derate,
since the top's constraints derate the partition's arcs as they do every cell. The buffers
that the first repair round puts ahead of the taps are timed without wires of their own,
which are a few um long.
