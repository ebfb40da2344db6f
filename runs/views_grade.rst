Views that carry the grade
==========================

The partition's Liberty views were written with the grade's derates removed, on the
reasoning that the top derates the partition's arcs like any cell's. The top's derates
reach only delay arcs, though, and the setup and hold arcs at the partition's inputs hold
its own clock and data paths, so those paths were timed with no aging and no OCV
through the views. The views check compared only the worst register path of the top,
which lies in the skew unit, and could not see it.

We compared the two ways of writing on the routed partition of a release-1.0 build (the
layout steps of ``make signoff`` at commit 1875dd2; its final layout after the ECO, with the flow's extraction scaled
1.12 and 0.88 for the slow and fast corners, as the hand-off views are). With the derates set, the layout tool carries them into the setup and hold
arcs and writes every delay arc exactly as without them:

=========================================  ===============  ============
Arc at the slow corner (first table entry) Without derates  With derates
=========================================  ===============  ============
``link_rx_valid`` hold, rise               0.870 ns         1.253 ns
``link_rx_valid`` setup, rise              -0.182 ns        0.127 ns
``core_clk`` to ``link_tx_valid``, rise    4.283 ns         4.283 ns
=========================================  ===============  ============

Over the whole slow view, 706 of the 708 timing groups that are not setup or hold checks
are the same in both. The other two are the clock pin's pulse-width and minimum-period
checks, which carry the derates too (a minimum period of 7.476 ns without them and
8.317 ns with them, against the 8.503 ns clock).

So ``flow/stages/abstract.tcl`` now writes the views with the grade set, and the top's
constraints stay as they were. The top's derates act on the delay arcs once, and nothing
derates the check arcs a second time.

Port paths against flat
-----------------------

The views check now times each level alone, flat and as one instance of its Liberty
view, with the same constraints, and compares the worst setup and hold path through each
of the partition's 507 ports (1,008 paths besides the reset). The gap is the view's slack
less the flat one, so a positive gap means the view reads better.

======  =====  ===========================  ==================================
Corner  Check  Written without derates      Written with them
======  =====  ===========================  ==================================
slow    setup  +0.412 (``link_tx_ready``)   -0.016 (``scan_out[1]``)
slow    hold   +0.395 (``scan_in[2]``)      +0.002 (``scan_out[2]``)
fast    setup  +0.111 (``link_tx_ready``)   -0.002 (``event_crc_error``)
fast    hold   +0.090 (``scan_in[2]``)      +0.001 (``link_tx_data[26]``)
======  =====  ===========================  ==================================

With the old views 608 of the 2,016 paths at both corners read more than 0.05 ns better
than flat. With the new ones the ports part passed. We then wrote the top's views on the
same build, with the new partition views inside, and timed the top's 583 ports the same
way, which took 8 minutes on two threads a session::

  views: tpg_link slow     507  1008   -0.016 scan_out[1]        0.002 scan_out[2]
  views: tpg_link fast     507  1008   -0.002 event_crc_error    0.001 link_tx_data[26]
  views: tpg      slow     583  1134   -0.032 link2_tx_data[7]   0.014 scan_in[12]
  views: tpg      fast     583  1134   -0.013 scan_in[12]        0.013 scan_in[12]
  CHECK views PASS 0.032 0.05

The outputs read up to 0.016 ns worse through the partition's view at the slow corner,
and 0.032 ns through the top's, because the parent puts the 11% late cell derate on the
whole clock-to-output arc, wires inside it too, where flat timing puts 5% on the wires.
That is on the safe side. The reset ``core_rst_n``
reads 2.58 ns better through the partition's view at the slow corner (1.05 ns at fast),
which is the partition's clock latency, and 3.31 ns through the top's. Its bound of
8.0 ns ignores clock latency, and the view's arc already has the latency taken off. The
check lists the resets without judging them, and the flat check times them across the
hierarchy.

``tests/cases/check_bad_inputs.sh`` writes a slow view the old way from the routed
partition (``tests/cases/views_without_grade.tcl``), and the check refused it with 304
paths over the tolerance at the slow corner, ``link_tx_ready`` worst at +0.412 ns.

The top's own sign-off timing (``--only parasitics,slack``) on the same build, with the
partitions now timed by the new views, passed at +0.030 ns of setup and +0.104 ns of hold,
the figures of the release. Both worst paths lie inside the top. The partitions' clock pins
meet the new minimum period of 8.317 ns with 0.186 ns to spare.

Memory read-data outputs
------------------------

The grade set-up now lists ``A_DOUT`` and ``B_DOUT`` of both memories at 80% of their
own 0.064 pF, 0.0512 pF, the layout flow sets that limit on each such pin before it
repairs, and ``make check-capacitance`` reads the routed loads. On the same layout, with
the flow's slow parasitics, the 128 ``B_DOUT`` pins carry at most 0.0375 pF
(``u_tx_buffer.u_ram_low/B_DOUT[7]``). Before the ECO the same pin carried 0.0362 pF
with sign-off's slow parasitics and 0.0368 pF with the flow's. The ``A_DOUT`` pins drive
no load in this design. With the flow's slow parasitics three times over, the bad-input
case, the check failed on 9 pins (worst 0.107 pF).

We then built the partition from synthesis to its views with these changes (``make
flow-views-tpg_link`` on 8 threads, 9 minutes, without the ECO). Every stage set the limit
on the 256 memory outputs without a warning, the routed partition reported no slew or
capacitance violation, its worst ``B_DOUT`` load was 0.0305 pF, and its views passed the
ports part at -0.011 ns of setup and +0.002 ns of hold at the slow corner. The build used
other thread counts than the release build, so its layout differs from it for that
reason too, and it is no measure of what the limit changed.

Not checked here: the views check whole on a full hand-off set (the pins and read-back
parts need GDS and netlists with supplies, which these runs did not write), and the
partition's ECO and the top's layout with the new limit. The worst load above is under the 0.041 pF that the route
repairs aim at with their 20% margin, so we expect few buffers or none from it. In a
trial session on the partition after its clock tree, a limit of 0.02 pF set the same way
put 13 pins over it, and one limit repair left none.
