Release run
===========

Release 1.0 was built once from a clean clone with ``make signoff``, which takes both levels
from RTL to GDS with their ECOs, runs the sign-off command whole on each level, writes the
hand-off views and runs the project's checks. The clone had an empty build folder and the
default of 8 layout threads. A first try showed three faults that the ECO had made or left,
and the release build is the second, on the commit that fixes them.

First try
---------

``make signoff`` at commit 6e60628 (``link_freed`` from its own port register) ran for
91.5 minutes. The partition met setup at +0.114 ns, so the RTL change had removed its one
miss, but both levels failed::

  FAIL  antenna      0 of 1 items passed
        fail nets: 8 nets break an antenna rule: ... net15779 on Metal4 at u_rx_read.rd_data[25]$_DFF_PN0_/D
        (ratio 311.76, at most 200.00) ...
  FAIL  slack        42 of 43 items passed
        fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
        tpg_link:slack:setup/func/slow_1p08V_125C: remove the row
  SIGNOFF FAIL tpg_link (not signed off): 27 passed; failed: antenna, slack

  FAIL  slack        47 of 48 items passed
        fail setup/func/slow_1p08V_125C: -0.001243 ns (at least 0), u_skew.latency_in[3][18]$_DFF_P_/Q
        to u_skew.round_count[21]$_DFFE_PP0P_/D; 1 of 10456 endpoints miss
  SIGNOFF FAIL tpg (not signed off): 28 passed; failed: slack; open: levels

The antenna faults came from the partition's ECO. It routes again every net whose pins it
changed, and the diodes that the global route had placed no longer covered the new wires.
The ECO now checks the routed level and runs up to three rounds of diodes and detailed
routing (commit 2932fcc). A trial on this layout cleared the nine nets of the flow's own
report in one round. The top's miss was a path that the ECO had repaired to 0.05 ns on
sign-off's parasitics, but whose new buffers were routed only afterwards. The top's ECO now
repairs to 0.1 ns, as the partition's does. The three pending rows that stood for the
partition's old endpoint were removed (commit 64cc7a9).

The top's DRC with the main and extra rules, which had not finished on the earlier gated
layout, passed here in 39 minutes, and its LVS passed too. The flat timing check failed on
the same top path (-0.001 ns), and the other project checks passed.

Release build
-------------

``make signoff`` in a clean clone at commit 64cc7a9 started at 23:03:37 UTC and ended after
86 min 48 s (313 min of CPU). Both whole runs ended SIGNOFF PASS::

  SIGNOFF PASS tpg_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS tpg: 30 passed; not applicable: frozen, rebuilt, faults, record

  CHECK fourstate PASS 0 0
  CHECK scan PASS 0 0
  CHECK flat PASS 0.03 0
  CHECK clock PASS 4.298/0.502/0.312/0 5.1/0.7/0.4/0
  CHECK power PASS 13.26 15.0
  CHECK gates PASS 0 0
  CHECK views PASS 0.000 0.05

================================= ======================== ========================
Figure                            ``tpg_link``             ``tpg``
================================= ======================== ========================
Setup slack, worst mode and corner +0.113 ns                +0.030 ns
Hold slack                         +0.102 ns                +0.104 ns
DRC, 862 main and extra rules      0 (14 min)               0 (38 min)
LVS                                11 of 11 items           10 of 10 items
Antenna                            0 nets                   0 nets
Static IR drop, VDD and VSS        0.061% and 0.058%        0.107% and 0.095%
Mutants, all and control           96.7% and 100%           90.0% and 90.0%
Workload power, typical corner     15.99 mW                 99.44 mW
Cells at synthesis                 15,841                   20,240
Die area                           1,727,520 um2            8,476,544 um2
Line rate on ``sw_out``            847.0 MB/s               847.0 MB/s
Merge rate and latency             940.8 MB/s, 8 cycles     940.8 MB/s, 8 cycles
================================= ======================== ========================

The top's worst setup path is ``u_skew.latency_in[2][3]`` to ``u_skew.got[1]`` at the slow
corner. The sign-off runs recorded their figures in ``runs/signoff.csv``, and the trunk
report was written again from this build (``runs/trunk_segments.rpt``, 0 of 55 segments
off the rule). ``make check-cases`` then ran on this build (section Bad inputs below).

Compared with the README before this build, which gave the layouts of commit 676d732: the
partition's setup went from -0.121 ns to +0.113 ns, the top's from +0.058 ns to +0.030 ns,
the skew through both levels from 0.409 ns to 0.502 ns (within 0.7 ns) and the idle ratio
from 12.65% to 13.26% (within 15%). The 16 new port registers of each partition run on the
free clock and so add clock load in the idle case, but the rise was not broken down further. The line-rate, merge and both-ways
figures did not move. The top's DRC and LVS, which had not finished there, passed.

Bad inputs
----------

``make check-cases`` on the release build refused all nine cases, each for its planted
reason, in 4 min 36 s::

  fourstate_noreset   CHECK fourstate FAIL 1 0
  fourstate_missing   CHECK fourstate FAIL error 0
  scan_wrong_length   CHECK scan FAIL 1 0
  flat_truncated      CHECK flat FAIL error 0
  clock_no_tree       CHECK clock FAIL error 5.1/0.7/0.4/0
  power_truncated     CHECK power FAIL error 15.0
  gates_pulse         CHECK gates FAIL 1 0
  power_negative      CHECK power FAIL error 15.0
  views_renamed_pin   CHECK views FAIL 0 0.05
  9 refused, 0 accepted

``make grade`` run again at this commit rewrote ``constraints/grade.sdc`` and
``doc/grade_limits.rst`` without a change, since the kit's Liberty alone sets them.

CI (``.ci/run`` in a clean clone with an empty HOME, commit 64cc7a9) passed all six steps in
11 min 42 s.

Release bars
------------

``signoff run --release`` then ran on each level of the same build, at commit f3ca395, whose
only changes from commit 64cc7a9 are records and documents. Both passed::

  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS tpg_link: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS tpg: 31 passed; not applicable: frozen, rebuilt, faults

The partition's run took 6 minutes and the top's 10. At a release of over 10,000 cells the
command leaves out the kit's extra DRC rules, which the release build's own runs had passed at
both levels. Every figure was within the record's 2% of the release build's runs.

Release 1.0 is the commit after these runs, tagged ``v1.0``. It adds these records and the
README to commit f3ca395 and changes nothing that a build reads.
