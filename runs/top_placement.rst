Top placement
=============

This run placed the top ``tpg`` with the placed partition's abstract standing in for
``u_link0`` to ``u_link3``, and measured timing at the slow corner in the same way as
the partition. It ends at a WNS of -0.000 ns (worst slack +0.857 ns) against the pass's
-0.43 ns, with no slew or capacitance violation. It was run with
``make flow-abstract flow-place-tpg flow-check-tpg`` on the RTL of commit 900f124.

The partition abstract
----------------------

The top reads ``build/tpg_link/abstract/tpg_link.lef`` and ``tpg_link_slow.lib``, written
by ``flow/stages/abstract.tcl`` from the placed partition with estimated wires and ideal
clocks, and uses them for all four instances. Every view says so in its first line. The
typical and fast views are written as well, each in a session of its own, because the
sign-off configuration of the top names all three.
Every figure of this record that crosses a partition pin therefore rests on an
estimate, and the paths inside the partitions are not in it at all.

Size and outline
----------------

Synthesis with the partition boxed gave 18,314 cells with 5,481 registers and 390,402 um2,
against about 12,000 cells in the plan. The first synthesis, before the units kept their
borders, gave 18,473 cells. Placed, the top holds 538,376 um2 of cells.

================================================  ============================
Item                                              Figure
================================================  ============================
Partitions, 4 x 810.4 um with three 30 um gaps    3,331.6 um of the 3,350
Port strip under the partitions                   30 um
Partition height                                  2,109.2 um
Top band, 537,000 um2 at 60% and a 30 um channel   298.4 um
Die                                               3,350 x 2,447.2 um (1.37:1)
Flat utilization, partitions with their contents  49.5%
================================================  ============================

The plan's 3,350 x 2,010 um (5:3) cannot hold partitions of this size. Keeping 52% flat
in the partition and 60% in the band gives 49.5% over the die, since the strip,
channels and margins hold only buffers. A 5:3 outline at this size needs partitions of
about 900 x 1,890 um, that is a side lane near 190 um, and a die near 3,710 x 2,230 um.
That is for the plan to decide.

What we changed
---------------

The first top placement missed by 3.2 ns. The unit guides had been regions that global
placement did not hold, and with rows in the port strip and the channels between the
partitions, the merge's cells spread over 5 mm:

::

  Startpoint: u_merge.entry_time[3][0][0]$_DFFE_PP_
  Endpoint: u_merge.candidate_stamp[3][15]$_DFF_P_
                                    -3.226   slack (VIOLATED)

The strip and the channels now carry soft blockages, so they take only port buffers and
repeaters. Synthesis keeps the borders of ``tpg_dist``, ``tpg_merge``, ``tpg_apb`` and
``tpg_regs``, so that every cell carries its unit's name, and those cells are fenced:
distributor and merge in the middle of the band under the stream pins, APB and
registers at its west end. Scan replacement now keeps a flop in its fence, which it
had dropped. The fences steer the global placement only, as in the partition, and
the reset, APB reset and ``scan_en`` get balanced trees (3, 3 and 4 levels).

===================================================  =========  =========  =========
Run                                                  WNS (ns)   TNS (ns)   Hold (ns)
===================================================  =========  =========  =========
Guides not held, cells in strip and channels         -3.226     -183.879   0.198
Fenced units, ``u_regs`` to ``u_link3`` across die   -0.747     -0.761     0.277
Repair once more on legal places                     0.000      0.000      0.278
Trees, band sized from its cells (this record)       0.000      0.000      0.205
===================================================  =========  =========  =========

Worst paths by unit
-------------------

::

  u_merge      0.857  u_timebase.time_now[2]$_DFF_PP0_/Q -> u_merge.due[0]$_DFF_PN0_/D
  (top)        0.972  u_link3/scan_out[0] -> scan_out[12]
  u_timebase   1.229  u_timebase.time_now[0]$_DFF_PP0_/Q -> u_timebase.time_now[23]$_DFF_PP0_/D
  u_skew       1.579  u_skew.selected_latency[1]$_DFF_PP0_/Q -> u_skew.drift[23]$_DFF_PP0_/D

Configuration from ``u_regs`` at the west end reaches ``u_link3`` at the east end in one
cycle. It met here once repair could buffer it along the band, but with about 3 mm of
wire it stays the top's most exposed path once the partitions' real views and the
clock tree come in.

Not checked
-----------

Hold is with ideal clocks. Flat timing across the levels, routing, overflow and DRC
were not run. The early RTL passed ``DESC_DEPTH`` to the partitions, which synthesis
then writes as a parameter that the layout reader refuses; we ran that once on a copy
with the override removed, and the RTL has since dropped the override.
