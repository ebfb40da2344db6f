Outline at 5:3
==============

The first placements of both levels came out on a die of 3,350 x 2,447 um (1.37:1) at 49.5%
flat, because the partition kept the plan's width and grew in height until it alone was at 52%.
This run takes the outline from the placed areas instead, so that the die is 5:3 at 52% flat,
and places both levels again on it. It was run with ``make flow-place-tpg_link flow-abstract
flow-place-tpg flow-check-tpg_link flow-check-tpg`` on 8 threads. The partition's RTL is
that of commit 649e094, and its netlist is the one the earlier placement used, so its
figures compare on the same synthesis. The top's RTL is that of commit df71e10 with an
uncommitted change to ``tpg_merge.sv``, which was being worked on during the run. It added
about 13,000 um2 of placed cells, so the top's after figures rest on a different netlist.

Derivation
----------

The die holds four placed partitions and the top's own cells. The partition places
380,800 um2 of cells (17,137 after scan and repair) beside 493,834 um2 of macros, and the top
places 538,400 um2 of cells.

==========================================================  =======================
Item                                                        Figure
==========================================================  =======================
Four partitions, 4 x (380,800 + 493,834) um2                3,498,500 um2
Top cells                                                   538,400 um2
Placed area                                                 4,037,000 um2
Die at 52% flat                                             7.76 mm2
Die at 5:3, then the width rounded                          3,597 x 2,158 um, 3,600
Partition width, 702.83 + 160 lane + 2 x 3.78               870.39 um
Row, 4 x 870.39 + 3 x 30                                    3,571.6 um of 3,592.4
Top band, 538,400 / 0.6 / 3,592.44 um in whole rows         253.26 um
Band with its 30 um bus channel                             283.26 um
Partition height, 2,160 - 7.56 - 30 - 2 - 283.26            1,837.2 um
Partition core, whole rows                                  484 x 3.78 = 1,829.52 um
Die height, 7.56 + 30 + 1,837.08 + 2 + 283.26               2,159.9 um
==========================================================  =======================

The partition then fills 55.4% of its own core. That is expected, because the port strip,
the channels and the band hold fewer cells than the partitions do, and the 52% of the
specification is the figure over the whole die. The band is rounded up to whole rows, so
the top's cells sit at 59.2% in it. The settings in ``flow/tpg_link/setup.tcl`` and
``flow/tpg/setup.tcl`` carry the same arithmetic.

With the newer merge the top places 550,800 um2. That gives a die of 3,603 x 2,162 um, within
0.1% of the one we took, and the same band of 67 rows, now at 60.5%, so the outline stands.

Every floorplan rule stays as it was: the band order and macro orientations in the
partition, the link pins on its south edge and all other pins on its north edge, the side
lane on the east with ``core_clk`` at its north end, the 10 um macro keep-outs, both grids,
and at the top the partitions in a row on the south edge with the band on the north.

Before and after
----------------

==========================================  ======================  ======================
Figure                                      Before                  After
==========================================  ======================  ======================
Die                                         3,350 x 2,447.2 um      3,600 x 2,159.9 um
Aspect ratio                                1.37:1                  1.667:1
Flat utilization (own script)               49.5%                   52.4%
Partition                                   810.39 x 2,109.24 um    870.39 x 1,837.08 um
Side lane                                   100 um                  160 um
Partition's own utilization                 51.9%                   55.4%
Top band with bus channel                   298.4 um                283.3 um
Channels between partitions                 30 um                   30 um
Partition worst setup slack                 +0.076 ns               +0.192 ns
Partition WNS, TNS                          0.000, 0.000 ns         0.000, 0.000 ns
Partition hold (ideal clocks)               -0.600 ns               -0.582 ns
Partition cells, area                       17,137, 380,810 um2     16,996, 380,273 um2
Top worst setup slack                       +0.857 ns               +0.974 ns
Top WNS, TNS                                0.000, 0.000 ns         0.000, 0.000 ns
Top hold (ideal clocks)                     +0.205 ns               +0.207 ns
Top cells, area                             22,603, 538,376 um2     23,883, 550,790 um2
==========================================  ======================  ======================

Timing is at the slow corner with ideal clocks, scan flops, 5% OCV, the 6% aging derate and
250 ps of setup uncertainty, as in the earlier records. The pass allows a WNS down to
-0.43 ns, and both levels meet timing with no slew or capacitance violation. On the
committed merge the new top outline gave +1.171 ns with 537,725 um2 of cells and 52.2% flat.

What we changed on the way
--------------------------

The first top floorplan on the new outline stopped in the grid. The row of partitions leaves
about 10 um of core at each end, and the rows left there beside the outer partitions got
Metal1 rails that no TopMetal1 strap reaches:

::

  [WARNING PDN-0178] Remaining channel (3.8400, 26.2400) - (12.0000, 1878.8800) on Metal1 for nets: VSS

Those rows are now removed. The same strip is also too narrow to carry the APB and scan pins
up to their units, so the west pins are kept beside the band.

The first partition placement ended with one tree buffer of the reset 20 fF over the
capacitance limit after legalizing:

::

  wire10711/X                             0.24    0.26   -0.02 (VIOLATED)

The reset and scan-enable trees are held so that timing repair cannot chain them, but that
also kept the last limit repairs off them. They are now let go for the limit repairs only.

The floorplan check now also holds the top to the aspect ratio (5:3 within 5%), the channels
between partitions (30 um at most, partitions in one row), and flat utilization to 52% within
2 points. It judges a pin's side range by the pin's centre, since the pin placer puts a pin's
centre, not its edge, at the end of the range.

Worst paths by unit
-------------------

From ``build/tpg_link/reports/8_units.rpt`` and ``build/tpg/reports/8_units.rpt``:

::

  u_rx_decode   0.192  time_local[2]$_DFF_PP0_/Q -> u_rx_decode.sof_base[23]$_DFF_PN0_/D
  u_tx_frame    0.442  time_local[2]$_DFF_PP0_/Q -> u_tx_frame.skid_data[14]$_DFFE_PN0P_/D
  u_rx_read     0.621  u_rx_buffer.u_ram_low/B_DOUT[30] -> u_rx_read.capture_data[30]$_DFF_PN0_/D
  u_desc        0.929  u_rx_decode.sof_base[0]$_DFF_PN0_/Q -> u_desc.head1[19]$_DFF_PN0_/D

  u_merge       0.974  u_merge.candidate_time[3][1]$_DFF_P_/Q -> u_merge.upper_close[2]$_DFF_PN0_/D
  (top)         1.231  scan_in[12] -> u_link3/scan_in[0]
  u_skew        1.398  u_skew.selected_latency[0]$_DFF_PP0_/Q -> u_skew.drift[23]$_DFF_PP0_/D
  u_timebase    1.636  u_timebase.time_now[0]$_DFF_PP0_/Q -> u_timebase.time_now[23]$_DFF_PP0_/D
  u_dist        1.691  u_dist.read_pointer[3][1]$_DFFE_PN0P_/Q -> u_dist.outstanding[3][9]$_DFF_PN0_/D

The partition's worst path still carries ``time_local`` from the top-interface band at the
north end to the link band at the south end. The shorter partition cuts that run from about
1.9 to 1.7 mm. At the top, the worst path lies inside the merge's ordering logic, so it is
depth, not distance. The longest crossing comes next: the scan pins, now beside the band on
the west edge, reach ``u_link3`` at the east end across the whole 3.6 mm die. They are timed
against the scan pins' functional budget and keep 1.2 ns. While the merge was changing, one
run had the scan output of ``u_link3`` as the worst path at +0.753 ns.

The partition's views
---------------------

``make flow-abstract`` writes the LEF and the slow, typical and fast Liberty views, each
view in a layout session that has only its own corner loaded. Each file begins with a
comment that calls it an estimate from the placed partition, with estimated wires and ideal
clocks, and the Liberty files also carry it as the library's comment. The typical and fast
views differ from the slow one as they should (``head0_valid`` clock to output in the
first table entry: 0.746, 0.476 and 0.317 ns).

The top's early sign-off now makes these views before it runs, so it times the partitions'
pins from an empty build too. Without them it still passed, but left the partitions' paths
unjudged. CI keeps its order: ``make flow-ci``, then ``make early-tpg_link``, then
``make early-tpg``, which builds the partition through detailed placement, the three views
and the top's synthesis on the way. Measured from an empty build on 8 threads:

=========================================================  ==========
Step                                                       Time
=========================================================  ==========
``flow-ci`` (synthesis to stitching, checks, equivalence)  55 s
``early-tpg_link``                                         39 s
Partition detailed placement and three views               18 s
Top synthesis                                              12 s
``early-tpg``                                              36 s
=========================================================  ==========

That is under three minutes for the flow's share of CI. A second run from an empty build
gave the same DEF files at every stage.

Pictures
--------

``runs/tpg_link_placed.png`` and ``runs/tpg_placed.png`` are now drawn from the placed DEF
with KLayout's Python module (``flow/stages/picture.py``), about 900 pixels on the long side and
under 20 KB each. They show the macros, each unit's standard cells in its own colour, other
cells in grey and the signal pins in black, and leave the grid out. The top's picture draws
the placed partition inside each of the four instances.

Not checked
-----------

Hold is taken with ideal clocks and is left to the clock-tree pass, as are clock slew, skew
and pulse width. Routing was not run, so there are no overflow or DRC figures. Everything at
the top that crosses a partition pin rests on the estimated views. The views also carry a
minimum pulse width on ``core_clk`` of 5.1 ns high and 5.4 ns low at the slow corner, more
than half the 8.503 ns period, which comes from the partition's clock network under ideal
clocks. A whole sign-off run of the top would fail its pulse-width check on them, so the
views must be written again once the partition has its clock tree.
