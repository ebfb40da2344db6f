Repairs after release 1.0
=========================

Release 1.0 failed its specification in seven cases, five in the RTL and two in the flow. Each
was mended at its cause, and each RTL case got a test in the bench that fails on release 1.0 for
the case's reason and passes on the repaired RTL. The tests run inside the existing twelve runs of
both levels. Both levels were then rebuilt from a clean clone with ``make signoff``.

RTL cases
---------

===================  ===========================================  ===========================================
Case                 Cause and fix                                Test, and what it gave on release 1.0
===================  ===========================================  ===========================================
CRC bit order        The register stepped through each word most  ``standard_crc`` on a partition of its
                     significant bit first, so the CRC was not    own: "frame 0 word 6 is f7cd3b61, expected
                     the Fibre Channel one. Both directions now   ... 96a69582", and a standard frame was
                     take each byte least significant bit first,  received with an error.
                     and the CRC word goes out reversed the same
                     way.
Lost last credit     BB_SCs came only at an EOF and BB_SCr only   ``lost_credit_counts``: "link 0 carries none
                     after an R_RDY, so a loss with no traffic    of the 120 frames offered after the line is
                     behind it was never made up. The BB_SCs now  clean". ``noisy_lines``: "links 0, 1 and 2
                     repeats after 1,024 quiet cycles while       carry no frame after the noise".
                     R_RDYs are outstanding, and a receiver that
                     holds and owes nothing answers it.
Credit at a down     A frame freed in the cycle of the down was   ``down_at_free``: "link 1 sent 2 R_RDYs
                     neither stale nor owed, so the next session  for 3 frames received since it came up".
                     returned one R_RDY too few. It is left out   The same test fails on the repaired RTL
                     of the stale count now.                      with this one line reverted.
Held frames of a     The skew unit ended a disabled link's        ``held_through_disable``: "frame 537 of
disabled link        membership at once and the merge discarded   link 1, received whole before the disable,
                     every non-member's heads. The merge now      did not come out", "DISCARDED reads 6".
                     judges membership per frame as of its SOF
                     and keeps a leaving link's frames in order
                     at its last offset.
A frame across a     The discard was decided when the head was    ``frame_across_join``: "frame 51, whose
join                 complete, against that cycle's membership.   SOF came in before link 0 joined, starts
                     Judged as of the SOF now (same change).      on sw_out", "DISCARDED reads 0".
Marker rounds        A new period applied only after the next     ``period_rise``: "STATUS reads 00010f0f
                     round, markers of an old schedule were       8307 cycles on". ``far_restart``: "STATUS
                     dropped for ever, and a request waited       reads 00010f0f ... eight rounds of the far
                     through a link coming up. Rounds now go out  end on". ``slow_link_rounds``: "link 3
                     by the period as read when due, the          sends a marker at cycle 1547, 1468 cycles
                     estimate follows the far end's markers and   after its round's start".
                     resets after a dropped marker and an empty
                     round, and a request older than 1,306
                     cycles is dropped.
Gap inside a frame   With a beat still on its way from the RAM    ``empty_buffer`` on a partition of its own:
                     the framer sent nothing. It now ends the     "link_tx_valid low inside frame 4 after 66
                     frame at once with CRC and EOFa.             words".
===================  ===========================================  ===========================================

The repaired merge also showed four faults of the bench in the stopped and resets runs (a wait that
returned before a held frame had come out and then counted its truncation twice, a frame-length
check one beat off, a repeated BB_SCs refused a few cycles after the last R_RDY, and a truncation
counted that a disabled receiver had ignored). They were fixed in the bench, and the run passes at
seeds 1 to 5 and at the seeds that had shown them.

Flow cases
----------

The timing views now carry the grade, and the memories' read-data outputs are held to 80% of
their own capacitance limit. Both are recorded in *Views that carry the grade*.

Builds
------

A trial build of both levels on the repaired RTL (the layout steps of ``make signoff``) met
timing in the flow at both levels (partition +0.556 ns and +0.098 ns, top +0.313 ns and
+0.100 ns on the flow's parasitics), but sign-off's extraction of the top could not be read::

  ERROR parasitics   0 of 1 items passed, 39 s
        error run: openroad exited with 1: [ERROR STA-1670] .../slow_1p08V_125C.spef line 27347, syntax error

The merge's new per-link clock gates sit in a generate block, and the clock balancing named the
delay buffer ahead of each after the gate, ``u_merge.g_member\[0\].u_leave_gate.u_cell``. The
layout tool turned the escaped brackets into escaped underscores
(``u_merge.g_member\_0\_.u_leave_gate.u_cell_delay12330``), which the parasitics reader
refuses. The buffer's name now leaves out escapes and brackets (commit c65d923).

The first ``make signoff`` in a clean clone, at commit d716cb6, was stopped during the
partition's whole run when three bench tests were added (commit 3f2b6ac). The clone was moved to
that commit and ``make signoff`` run again. The partition's extraction then read the ECO's
final layout, while the ECO, which followed the extraction's date, ran again from the routed
database on parasitics of nets that it did not have::

  [WARNING STA-1647] .../parasitics/slow_1p08V_125C.spef: net net13604 has no pin load_slew20265:A.

The partition's whole run then failed its electrical group on two pins. We put that down to the
stale extraction, gave the ECO a stamp of its inputs' content with the extraction as an order
prerequisite only (commit a6f7e2f), and started again from a clean clone. That build failed the
same way, on the same two pins::

  FAIL  electrical   17 of 19 items passed, 114 s
        fail slew/func/slow_1p08V_125C: 2 pins over; worst max_cap20003/A 0.9705 ns (at most 0.9), rebuffer27/Y 0.9538 ns (at most 0.9)

Both pins sit on a tree of buffers and inverters below a tie-high cell, where the route repair
had left an ``inv_1`` driving 514 um of wire (0.149 pF). The layout tool's timer gives a net that
carries a constant no slew: a session on the ECO's database with sign-off's parasitics read
0.14 ns at ``max_cap20003/A`` and no violation, so neither repair could see it, while sign-off
times the net as any other. The ECO now walks every tree below a tie cell and sizes each buffer
and inverter for its load, at 0.05 pF per unit of drive, without timing (commit e1e2abe). On
that database it resized ``rebuffer12670`` (``buf_2`` to ``buf_4``) and ``rebuffer27``
(``inv_1`` to ``inv_4``). Every other group of that partition run passed, DRC not finished when
it was stopped. The stamp of commit a6f7e2f stays, because the stale extraction was a fault of
its own.

The release build is ``make signoff`` in a clean clone at commit e1e2abe, started at 12:55 UTC.
The partition's whole run ended SIGNOFF PASS::

  PASS  electrical   19 of 19 items passed, 158 s
  PASS  slack        42 of 42 items passed, 169 s
  SIGNOFF PASS tpg_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's whole run in that build passed every group it had finished but one, when it was
stopped during its DRC. Its gate simulation failed from two random start states::

  FAIL  gatesim      22 of 24 items passed, 409 s
        fail synth/test=errors,set_errors,standard_crc,...: fails from seed1, seed2: BENCH FAIL ...
             standard CRC: 3 of 2 frames counted as received

The bench sampled the lone partition's event outputs from its first clock edge, before its
reset had reached them, and counted a register that started high as an event. The bench now
reads them only once the reset has ended (commit 7f79fa2), and the top's gate simulation passed
24 of 24 on the same netlists. The top's whole run was then made again on the same layouts at
that commit, and the partition's bench, coverage, mutants and gate simulation too. The
top's run ended SIGNOFF PASS::

  PASS  drc          3 of 3 items passed, 4952 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS tpg: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures of the release build, with release 1.0's for comparison:

=======================================  ===================  ===================
Figure                                   Release 1.0          Release 1.1
=======================================  ===================  ===================
Partition setup and hold (sign-off)      +0.113, +0.102 ns    +0.126, +0.102 ns
Top setup and hold (sign-off)            +0.030, +0.104 ns    +0.028, +0.103 ns
Flat setup and hold                      +0.030, +0.102 ns    +0.028, +0.102 ns
Insertion, skew, slew (clock check)      4.298, 0.502,        4.103, 0.466,
                                         0.312 ns             0.318 ns
IR drop, partition and top               0.061%, 0.107%       0.067%, 0.114%
Idle power against full load             13.26%               12.85%
Worst memory read-data load              not checked          0.0266 pF (0.0512)
Views against flat, port paths           not checked          within 0.036 ns
Partition cells at synthesis             15,841               15,905
Partition power (typical)                15.99 mW             17.07 mW
=======================================  ===================  ===================

The top's worst setup path moved to the skew unit's enable of its latency registers
(``u_skew.trunk_enable_q`` to ``u_skew.latency[66]``). Before its ECO, on sign-off's
parasitics, the top read -0.061 ns; the views that now carry the grade put the partitions'
input checks later, and the ECO repaired the top to +0.028 ns. The partition's power over the
workload rose from 15.99 to 17.07 mW, and the cause was not run down.

The project checks all passed on the release build (fourstate, scan, flat, clock, power,
gates, views, capacitance), and ``make check-cases`` refused all 11 bad inputs, the two new
ones among them.
