Partition placement
===================

This run took ``tpg_link`` from the RTL through detailed placement and measured timing
at the slow corner with ideal clocks, scan flops, clock gates, 5% OCV, the 6% aging
derate and 250 ps of setup uncertainty. The pass asks for a WNS no worse than -0.43 ns.
It ends at -0.000 ns (worst slack +0.076 ns), with no slew or capacitance violation.
It was run with ``make flow-place-tpg_link flow-check-tpg_link`` on the RTL of
commit 900f124, with the functional SDC of ``constraints/tpg_link``.

Size
----

The first synthesis of the real RTL, with ``DESC_DEPTH`` at its default of 32, gave
11,572 cells with 4,075 registers (275,143 um2 of cells). The RTL moved during the run,
and the last synthesis gave 11,798 cells with 4,089 registers (277,664 um2), of which the
descriptor FIFO alone holds 2,432 registers. That is about twice the register area the
plan assumed, so the partition outline was corrected.

=========================================  =====================
Item                                       Figure
=========================================  =====================
Cells after synthesis                      277,664 um2
Scan twins (4,089 x 14.5 um2)              59,300 um2
Placement repair and buffer trees          about 46,000 um2
Placed cells                               380,810 um2 (17,137)
Macros                                     493,834 um2
Core at 52% flat, 802.83 um wide           2,101.7 um high
Die                                        810.4 x 2,109.2 um
Flat utilization, placed                   51.9%
=========================================  =====================

The width is the transmit macro (702.83 um) plus the 100 um side lane. The height
follows from the placed cell area at 52% flat, rounded up to whole rows. The plan's
1,558 um would give 70% here.

What we changed
---------------

The first placement missed by 2.6 ns in ``u_credit``. Global placement had run with
the ports left floating, which also turns off its timing weights, so the credit logic
was split between the receive and transmit channels and its path crossed the macro
column twice through the lane. With timing-driven placement and the pins fixed, and a
second design repair after timing repair for the slews that timing repair leaves, the
partition met timing (+0.62 ns).

Moving to the flow platform's copy of the technology and cell views, which sign-off
reads (its via rules are named otherwise than the kit's, so sign-off could not read our
DEF), exposed the reset. The path from the reset synchronizer to the descriptor
registers ran through 50 buffers that repair had strung in a chain:

::

  Endpoint: u_desc.g_entry[5].value[12]$_DFF_PN0_ (recovery check against rising-edge clock core_clk)
     ...   load_slew15847/X (sg13g2_buf_8)     8.498
                                    -3.800   slack (VIOLATED)

We now build a balanced tree of ``sg13g2_buf_8`` (fanout 8) for every net that reaches
64 or more reset or scan-enable pins, let repair add only repeaters to it, and then hold
it. The reset reaches its 4,089 flops in three levels of 584 buffers.

The bands were then fenced by unit as the plan lays them out: decode, CRC check and
credit in the link band, the transmit write port and framer in the transmit channel,
descriptors, write assembly and read port in the receive channel. Registers that face
the top's pins, and the partition's own logic, go to the top-interface band. Fenced
through repair, this lost 1.1 ns at the receive capture registers, because repair
buffers join no fence and legalizing pushed them out to the lane, 660 um from the pin
they served. The fences now steer only the global placement and are removed before
repair. The registers that capture SRAM read data are moved to the pins they read
(90 pins) and held there.

=====================================================  =========  =========  ========
Run                                                    WNS (ns)   TNS (ns)   Hold (ns)
=====================================================  =========  =========  ========
Ports floating in global placement                     -2.589     -51.743    -0.657
Timing-driven placement, second design repair          0.000      0.000      -0.650
Platform views, repair alone on the reset              -3.800     -45.886    -0.677
Balanced reset and scan-enable trees                   -0.476     -2.380     -0.632
Unit fences kept through repair, capture at pins       -1.126     -3.706     -0.613
Fences for global placement only (this record)         0.000      0.000      -0.600
=====================================================  =========  =========  ========

The RTL changed after the second run, so the first two compare on one netlist and the
last four on another.

Worst paths by unit
-------------------

From ``build/tpg_link/reports/8_units.rpt``:

::

  u_rx_decode   0.076  time_local[1]$_DFF_PP0_/Q -> u_rx_decode.marker_latency[23]$_DFF_PN0_/D
  (top)         0.317  u_desc.head1[79]$_DFF_PN0_/Q -> head1_valid
  u_tx_frame    0.498  time_local[1]$_DFF_PP0_/Q -> u_tx_frame.skid_data[14]$_DFFE_PN0P_/D
  u_rx_read     0.527  u_rx_buffer.u_ram_high/B_DOUT[2] -> u_rx_read.capture_data[34]$_DFF_PN0_/D
  u_desc        0.619  u_desc.fifo_fill[2]$_DFF_PN0_/Q -> u_desc.head1[7]$_DFF_PN0_/D

The worst paths carry ``time_local`` from the top-interface band down to the link band
and the transmit channel, about 1.9 mm. A register stage for the time near the link
band would give the RTL the most room. The transmit buffer's capture registers
(``u_tx_frame.next_data`` and ``head_data``) have an enable, so a gate stands between
the pin and the register, where the plan asks for none.

Not checked
-----------

Hold (-0.600 ns) is taken with ideal clocks and is left to the clock-tree pass, as are
clock slews and skew. Routing was not run, so overflow and DRC counts are not measured.
The SRAM read paths rest on the kit's slow Liberty, and the long wires on placement
estimates.
