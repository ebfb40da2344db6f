Idle power
==========

The specification allows idle power of at most 15% of full-load standard-cell
power (*Plan of the trunking port group*, section Power). The project's power check
found 35.7% on the placed netlists, so we broke both windows down by unit and by
kind, tried clock-gate inference in synthesis, and gated the RTL where the idle
power goes. The work was done on commit 538355b and repeated on 2b4fd35, which
had moved on meanwhile. The figures below are from 2b4fd35 unless a row says
otherwise. The RTL, the synthesis script and the scan stage are the same at fc70861,
and the three proposed patches apply to it as they stand.

Method
------

Each build is a fresh synthesis and placement of both levels from a clean export of
the commit (``make flow-place-tpg_link flow-abstract flow-place-tpg``), followed by
``make check-power``. That check runs the workload on the placed netlists, dumps the
full-load and idle windows (56.7 us and 25.5 us) and reports standard-cell power at
the typical corner with parasitics estimated from placement and no clock tree. For
the breakdown we ran the check's own timing session again on the same netlists and
dumps and wrote the power of every instance. The clock-pin share of a register is
its clock-pin energy per cycle from the kit's typical Liberty (0.0437 pJ for
``sg13g2_sdfrbpq_1``) times its clock activity. Partition figures are summed over
the four instances. Leakage is 0.034 mW in every build and is left out of the
tables.

In idle every clock gate of the design is shut. All idle register power comes from
the flops on the free clock, 2,878 on ``core_clk`` (1,908 in the partitions, 970 in
the top) and 83 on ``apb_clk``. Each of them costs 5.1 uW for its clock pin alone.

Breakdown before the changes
----------------------------

Commit 2b4fd35, idle 19.12 mW against 53.25 mW at full load, 35.9%.

===================  ==========  ==========  =======  =======  =========  =========
Unit                 Clock pins  Other reg.  Gates    Logic    Idle (mW)  Full (mW)
===================  ==========  ==========  =======  =======  =========  =========
``tpg_dist``         0.88        1.37        0.32     0.52     3.08       7.80
``link_tx_frame``    2.84        0.06        0.01     0.09     3.00       7.99
``tpg_regs``         2.70        0.01        0        0        2.71       2.68
``link_rx_decode``   2.08        0.13        0.04     0.39     2.63       5.24
``link_credit``      2.47        0           0        0        2.47       2.41
``link_tx_write``    1.52        0.01        0.27     0        1.80       6.74
``tpg_skew``         0.92        0.04        0        0.01     0.97       0.99
Partition edge       0.76        0.04        0        0        0.81       0.85
``tpg_timebase``     0.23        0.03        0        0.16     0.42       0.41
Port buffers         0           0           0        0.36     0.36       0.54
Others               0.44        0.01        0.35     0.06     0.87       17.62
Total                14.84       1.69        0.97     1.59     19.12      53.25
===================  ==========  ==========  =======  =======  =========  =========

"Other reg." is register power beyond the clock pin (data pins, outputs), "Gates"
the clock gates and the nets they drive. The ten largest idle consumers:

==  =========================================  =====  =====  ============================================
#   Registers                                  Flops  mW     Why they stay clocked
==  =========================================  =====  =====  ============================================
1   Framer output, skid and time registers     564    3.00   Free clock. The output register reloads the
                                                             same IDLE word every cycle, and ``out_time``
                                                             and ``next_high`` follow the time.
2   Distributor skid buffer                    146    2.6    Free clock, and it loads ``sw_in_*`` whenever
                                                             it is empty. The testbench drives random data
                                                             there while ``sw_in_valid`` is low, which also
                                                             moves the data pins of 256 gated beat flops.
3   Credit counts and pending counts           480    2.47   No gate. They move only on R_RDY, frame and
                                                             BB_SC events.
4   Register file event counters               368    1.89   No gate, and the enable (event or clear) is
                                                             rare.
5   Transmit edge beat registers               296    1.53   Free clock since 2b4fd35, because no earlier
                                                             signal announces a beat.
6   Decoder port register and frame counters   228    1.18   The port register reloads the same IDLE word,
                                                             and frame age and count run with no frame
                                                             open.
7   Per-entry clock gates                      495    0.91   Descriptor, frame table, length and FIFO slot
                                                             gates take the free clock rather than their
                                                             unit's gated clock.
8   Register file command, configuration and   153    0.79   Free clock, and the enable (an access) is
    answer                                                   rare.
9   Partition time copy                        96     0.50   Needed, since the stamps take the time.
10  Skew latency capture                       96     0.49   Free-running register in front of the gated
                                                             unit.
==  =========================================  =====  =====  ============================================

Row 7 counts gates, not flops.

A clock tree adds to this. The timer gives the root net no power, because a port
drives it, so every sink on the root gets its pin, wire and leaf buffer counted
only once there is a tree. We estimate 1.7 uW per root sink from a ``sg13g2_buf_8``
per 20 sinks, 26 um of clock wire per sink at 0.145 fF/um, and 10 mm of
double-width trunk at 0.18 fF/um with twelve ``sg13g2_buf_16``, at 1.2 V. Behind a
gate only the buffers and 30% more wire are new. With 3,420 sinks on the root that
is 6.35 mW in idle and 8.01 mW at full load, which takes the ratio to 41.6%
(estimate).

Clock-gate inference in synthesis
---------------------------------

A copy of the synthesis script with ``sg13g2_slgcp_1`` named as the inferred gate
(``synth_clock_gating.diff``) gated only 36 bits of the partition (the framer's skid
register) and 40 bits of the top (the APB request fields), with eight gates in each
level. Most registers with an enable already sit behind the wrappers' gates.
Synthesis took none of the register file's counters, and it judged the enables of its
84 configuration bits late or untimed, also when the registers were named to it.

==================================  =========  =========  ========  ==================
Commit 538355b                      Idle (mW)  Full (mW)  Ratio     With tree (est.)
==================================  =========  =========  ========  ==================
Committed script                    16.50      46.47      35.5%     41.1%
Clock-gate inference                15.68      46.05      34.1%     39.7%
==================================  =========  =========  ========  ==================

The inferred gates get their test enable tied low, so the registers behind them see
no clock in shift. ``make check-scan`` then failed the APB chain of the top
(``chain 19 fails, 83 flops expected, 0 wrong and 1936 unknown bits``). The scan
stage now moves every gate whose test enable is a constant onto ``scan_en``
(``scan_inferred_gates.diff``), after which all 24 chains passed. The equivalence
job of ``make flow-ci-equivalence`` proved the partition equal to the RTL with the
inferred gates, with ``scan_en`` held at 0, on both commits. The same job on the top
proved it at 538355b. At 2b4fd35 it gave no answer within its budget, with the
changes (1,200 s) and also on the committed RTL and script (900 s).

RTL changes
-----------

``rtl_idle_gating.diff`` holds the changes below, in order of saving per line
changed. Every new gate takes ``scan_en`` as its test enable, and those in front of
registers with a reset are also opened by the reset, as the existing gates are. A
saving is the measured change of the unit's idle power at 2b4fd35, with the tree's
share (1.7 uW for each sink that leaves the root) added as an estimate.

==  ==============================================================  =====  ===========
#   Change                                                          Lines  Idle saving
==  ==============================================================  =====  ===========
1   Each event counter behind a gate opened by its event or clear   12     2.4 mW
2   Framer output and skid registers clocked only when one of them  15     2.8 mW
    would take a new value
3   Distributor skid buffer loads only with a beat, on a gate of    15     2.8 mW
    its own
4   Per-entry gates clocked from their unit's gated clock           10     1.7 mW
    (descriptor FIFO, frame table, length store, output FIFO)
5   Skew latency capture behind the unit's gate                     4      0.7 mW
6   Credit unit behind a gate opened by every event, by a count     29     3.3 mW
    still moving, and while the link is down
7   Register file command, configuration and answer behind an       14     1.1 mW
    access gate
8   Decoder frame age and count behind a gate open with a frame     9      0.6 mW
9   Decoder port register loads a word only when it differs         18     0.8 mW
==  ==============================================================  =====  ===========

Change 3 lets ``sw_in_valid`` reach a gate enable 4.3 ns after the edge, and changes
2 and 9 do the same for ``linkL_tx_ready`` and ``linkL_rx_valid`` (3.0 ns). Changes 2
and 9 compare the new word with the one held, because the workload runs the links at
one word a cycle, so a gate on the valid or ready alone would stay open. The plan's
Power table lists the credit logic as free-running, which change 6 ends.

===========================================  =========  =========  =====  ================
Build                                        Idle (mW)  Full (mW)  Ratio  With tree (est.)
===========================================  =========  =========  =====  ================
538355b, committed                           16.50      46.47      35.5%  41.1%
538355b, changes 1, 4, 5, 7, 8, 3 in part    9.84       42.44      23.2%
538355b, all changes and inference           4.35       39.60      11.0%  13.8%
2b4fd35, committed                           19.12      53.25      35.9%  41.6%
2b4fd35, all changes and inference           6.80       46.57      14.6%  17.9%
===========================================  =========  =========  =====  ================

The check's own line for the last build was ``CHECK power PASS 14.59 15.0``. Only
the absent clock tree lets it pass, so the target is not met yet.

Still open
----------

At 2b4fd35 the new transmit edge beat registers undo part of the gain. Each flop
that leaves the free clock saves 6.8 uW with the tree (estimate), which puts these
further changes at the savings below.

=================================================================  =====  ===========
Change                                                             Flops  Idle saving
=================================================================  =====  ===========
Transmit edge beat registers behind a gate opened by a bit from     296    2.0 mW
the top that rises with the skid buffer's head, one cycle ahead
of the beat (a new partition input, so the plan is reviewed)
``next_high`` of the framer clocked only while a frame is queued    64     0.4 mW
or a marker is pending
``turn_age`` clocked only while a turn or TIME report is open       44     0.3 mW
``rx_bb_count`` behind a gate opened by a BB_SC                     32     0.2 mW
Skew send and round counts with a prescaler                         48     0.3 mW
Partition copies of ``bb_sc_n``, enable and membership loaded on   24     0.2 mW
change
=================================================================  =====  ===========

With all of them, about 530 flops stay on the free clock, and those run by design:
the time base, the partition time copies, the silence counters, the line state and
the decoders' classification. Idle would then be about 5.8 mW against 50.4 mW at
full load with the tree, 11.5% (estimate).

Findings
--------

- The check failed on two of its seven runs here with ``Error: stoll`` in the full
  window. The simulator gave a word or real signal a code starting with ``#``, and
  the timer took ``b0101 #H7`` for a time. We repeated its session on a copy of the
  dump with those codes renamed, and the figures above come from that.
- The workload's idle window is not quiet. The testbench drives random data on
  ``sw_in_*`` while ``sw_in_valid`` is low (about 2.6 mW of the committed idle
  figure), and runs the links at one word a cycle rather than at line rate.
- The plan's root-level gates (one per partition, one per top unit) are not in the
  RTL. The partitions take ``core_clk`` straight from the port.
- At 538355b the testbench failed 7 of its 11 runs in the bench build, the same runs
  at the same cycles with and without the changes. At 2b4fd35 all 11 passed with
  the changes.
- At 538355b with the changes the placed partition had -0.118 ns of recovery slack
  on a reset path through the layout's buffer chain, one slew and one capacitance
  violation. At 2b4fd35 it placed clean.

Not run
-------

No clock tree, routing or extraction, so every figure is an estimate from
placement, and the tree's share rests on the model above. The model was not checked
against the partition's routed tree. The sign-off command's
power check, gate-level simulation from random starts, coverage and mutants, the
four-state check and flat timing were not run on the changed RTL. The workload was
not run at line rate.
