Hand-off views
==============

``make views`` writes the views that chip integration takes for the partition and the
top into ``build/views/LEVEL``. Each comes from the level's final layout: the routed
partition, and the top after its ECO, whose final files are written again from
``12_eco`` (the target refuses a ``final.def`` that differs from the level's last
stage). ``make signoff`` builds them after the ECO and the top's second sign-off run.
Most views are copies of what the flow already writes. The rest come from one layout
session per level (``flow/stages/views.tcl``) and from a scaled copy of the
extraction.

===========================  ==================================================  ========  ========
View                         Written by                                          tpg_link  tpg
===========================  ==================================================  ========  ========
``LEVEL.gds``                the flow's final GDS (``gds.py``)                   37.9 MB   92.7 MB
``LEVEL.lef``                ``abstract.tcl`` at the slow corner                 0.2 MB    0.3 MB
``LEVEL_CORNER.lib``         ``abstract.tcl``, a session for each corner         1.4 MB    1.7 MB
``LEVEL.v``                  ``final.tcl`` (for timing)                          5.4 MB    7.4 MB
``LEVEL_power.v``            ``views.tcl``, supply pins, fill cells left out     4.3 MB    6.4 MB
``LEVEL_typical.spef``       ``final.tcl``'s extraction                          45.5 MB   70.2 MB
``LEVEL_slow.spef``, fast    that extraction, capacitance x1.12 and x0.88        45.4 MB   70.2 MB
``LEVEL_func.sdc``, shift    ``views.tcl``, constraints as the timer holds them  0.2 MB    0.3 MB
All 12 files                                                                     189 MB    323 MB
===========================  ==================================================  ========  ========

The partition's LEF and Liberty are its abstract, which the top's own flow reads. The
top's are written by the same script, so the chip places the top as the top places a
partition. The slow and fast parasitics follow sign-off, which times those corners with
the extraction's capacitance 12% up and down. The layout tool has no command to scale
extracted values, so ``flow/stages/spef_scale.py`` scales a copy of the SPEF. The SDC
of each mode is written at the slow corner, with port delays on the reference register
that the constraints chose. At the typical and fast corners ``constraints/grade.sdc``
sets a smaller late cell derate, and the SDC says so in its first line.

On 4 threads ``make views`` took 55 s with the final layouts and the partition's
abstract in place, and 32 s when nothing had changed. The first run in this worktree
took 69 s, because a fresh checkout's ``gds.py`` is newer than the copied layouts and
both GDS were streamed again.

Checks
------

``make check-views`` (``scripts/checks/views.sh``) runs three parts. It failed:

::

  views: register paths read up to 0.054 ns better with the partitions' Liberty views than flat
  views: 1 failed parts
  CHECK views FAIL 0.054 0.05

Pins. The LEF's pins agree with the GDS, both netlists and the Liberty cell at every
corner, and each GDS has one top cell and no undrawn cell.

=========  ===========  ===========  =========================  ==========  =============  ======
Level      Signal pins  Supply pins  LEF rectangles             GDS labels  Netlist ports  Faults
=========  ===========  ===========  =========================  ==========  =============  ======
tpg_link   488          2            487 Metal2, 1 Metal4,      490         488 and 490    0
                                     35 TopMetal1
tpg        585          2            451 Metal2, 133 Metal3,    587         585 and 587    0
                                     1 Metal4, 90 TopMetal2
=========  ===========  ===========  =========================  ==========  =============  ======

A supply's stripes join below their layer, so one label names them all. Every other
rectangle carries its own pin's label.

Read back. The layout tool read every view in 20 sessions: each level as a block (LEF
and Liberty) at each corner, its netlist with supplies, and its netlist with the SPEF
of each corner and the SDC of each mode. Every loaded net was annotated, and no session
printed a warning or an error. KLayout read both GDS.

Building the views printed two kinds of warning, which ``tools/logs/views_build.txt``
quotes. The timing model writer left out the top's exceptions given with ``-through``
or ``-to`` (three times, once per corner). That makes the top's Liberty tighter than its
constraints on those paths, never looser. Reading one mode's SDC in a session that
defines no scene leaves that mode untimed, which does not matter because the session
only writes the constraints back out.

Timing against flat. The top was timed in both modes at the slow and fast corners with
the partitions flat and with their Liberty views, on sign-off's netlist, parasitics and
constraints of the top. Paths inside a partition have no arc in its view and are left
out. Slack is in ns, and the gap is the view's slack less the flat one, so a positive gap
means the view reads better.

======  ======  =========  ======  ======  ======  ======  ======  ======
Mode    Corner  Paths      Setup   View    Gap     Hold    View    Gap
======  ======  =========  ======  ======  ======  ======  ======  ======
func    slow    registers  0.393   0.447   0.054   0.214   0.214   0.000
func    slow    ports      0.459   0.797   0.338   0.209   0.151   -0.058
func    fast    registers  5.502   5.349   -0.153  0.108   0.108   0.000
func    fast    ports      2.683   2.760   0.077   0.106   0.106   0.000
shift   slow    registers  6.879   6.879   0.000   0.215   0.215   0.000
shift   slow    ports      9.514   12.950  3.436   0.209   0.151   -0.058
shift   fast    registers  7.584   7.584   0.000   0.108   0.108   0.000
shift   fast    ports      18.508  19.766  1.258   0.106   0.106   0.000
======  ======  =========  ======  ======  ======  ======  ======  ======

Hold agrees on every register path. Setup at the slow corner reads 0.054 ns better with
the views on the path from ``u_link2/u_rx_decode.marker_valid`` to the skew unit's clock
gate, and the fast corner reads 0.153 ns worse. The cause is that ``abstract.tcl`` times
every corner on the nominal extraction, while flat timing takes each corner's
capacitance. We wrote the partition's slow and fast Liberty again in a scratch folder
from the scaled SPEF and ran the same comparison. The slow gap became -0.028 ns and the
fast one -0.123 ns, and the timing part passed. The fix belongs in the flow's abstract, which
the top was closed against, and it needs the top built and signed off again, so it is
left open.

Port paths are listed but not judged. Their budgets count from the register at the
mean clock arrival, and that register changes when the partitions' registers are hidden
(0.077 ns on ``sw_in_valid`` at the fast corner). The large gaps in shift mode have a
second cause. The partition's Liberty is written with the functional constraints, where
``scan_en`` and ``scan_mode`` are held low, so it has no arc for the reset pins that
``scan_mode`` takes past the synchronizers, nor for the scan inputs in shift. Integration
that times shift mode with these views sees those paths as unconstrained. A view for
each mode would mend it.

The top's own timing in the flow, which also reads the partition's Liberty, reported
0.648 ns of setup and 0.107 ns of hold (``13_summary.rpt``). Its margin over the flat
figures is the nominal extraction that it times on.

Bad inputs
----------

``make check-cases`` refused all 8 cases, each for its planted reason (4 min 24 s). The
two new ones:

======================  =====================================================  ===========================================
Case                    Bad input                                              Result line
======================  =====================================================  ===========================================
``power_negative``      typical cell Liberty with every internal power value   the full window gives negative power
                        negated (a copy in the case's own folder)              (Sequential), so its activity was misread
``views_renamed_pin``   partition LEF with ``dist_ahead`` renamed              12 faults, ``dist_ahead`` is a port without
                                                                               a LEF pin in tpg_link.v
======================  =====================================================  ===========================================

The power case runs the whole workload, so it takes most of the time. Its full window
gave -26.4 mW in all, -34.6 mW of it sequential.

Grade limits
------------

``make grade`` regenerates ``constraints/grade.sdc`` and ``doc/grade_limits.rst``. Both
say that they are generated. The script reads only the kit's Liberty, so the layouts
cannot move its figures, and regenerating them now changed none (the SDC is identical
and the table differs only in its first line, which now names the target). The flow
times with the platform's copy of the cell Liberty, an older revision whose limits are
the same as the kit's.

Release build
-------------

On the release build (``make signoff`` in a clean clone at commit 64cc7a9, with the
abstract written from each corner's scaled SPEF) ``make check-views`` passed all three
parts::

  views: tpg_link: 508 signal and 2 supply pins, 543 LEF rectangles (507 on Metal2, 1 on Metal4, 35 on TopMetal1), 510 GDS pin labels, 508 and 510 netlist ports: 0 faults
  views: tpg: 585 signal and 2 supply pins, 675 LEF rectangles (451 on Metal2, 133 on Metal3, 1 on Metal4, 90 on TopMetal2), 587 GDS pin labels, 585 and 587 netlist ports: 0 faults
  views: every view read back without a warning
  CHECK views PASS 0.000 0.05

======  ======  =========  ======  ======  ======  ======  ======  ======
Mode    Corner  Paths      Setup   View    Gap     Hold    View    Gap
======  ======  =========  ======  ======  ======  ======  ======  ======
func    slow    registers  0.030   0.030   0.000   0.180   0.180   0.000
func    slow    ports      0.162   0.374   0.212   0.240   0.188   -0.052
func    fast    registers  4.964   4.964   0.000   0.105   0.105   0.000
func    fast    ports      2.554   2.636   0.082   0.103   0.110   0.007
shift   slow    registers  6.803   6.803   0.000   0.180   0.180   0.000
shift   slow    ports      11.333  18.245  6.912   0.240   0.188   -0.052
shift   fast    registers  7.550   7.550   0.000   0.105   0.105   0.000
shift   fast    ports      19.204  21.757  2.553   0.103   0.104   0.001
======  ======  =========  ======  ======  ======  ======  ======  ======

Register paths read the same with the partitions' Liberty views as flat at both corners
and in both modes. Port paths are still listed and not judged, for the reasons above, and
the shift-mode gap is the missing scan and reset arcs of the functional view.

Build after the repairs
-----------------------

On the release build after the repairs (``make signoff`` in a clean clone at commit
e1e2abe, with the views written with the grade's derates set) ``make views`` took 152 s,
and ``make check-views`` passed all four parts::

  views: tpg_link: 508 signal and 2 supply pins, 543 LEF rectangles (507 on Metal2, 1 on Metal4, 35 on TopMetal1), 510 GDS pin labels, 508 and 510 netlist ports: 0 faults
  views: tpg: 585 signal and 2 supply pins, 675 LEF rectangles (451 on Metal2, 133 on Metal3, 1 on Metal4, 90 on TopMetal2), 587 GDS pin labels, 585 and 587 netlist ports: 0 faults
  views: every view read back without a warning
  views: func   slow  registers    0.028    0.028    0.000    0.179    0.179    0.000
  views: tpg_link slow     507  1008   -0.012 scan_out[1]         0.002 scan_out[2]
  views: tpg_link fast     507  1008   -0.002 head1_done         -0.001 scan_in[3]
  views: tpg      slow     583  1134   -0.031 link2_tx_data[26]  -0.036 sw_out_ready
  views: tpg      fast     583  1134   -0.006 link2_tx_data[26]  -0.015 sw_out_ready
  CHECK views PASS 0.036 0.05

The top's register paths read the same through the partitions' views as flat in both
modes and at both corners. In the ports part the worst gap is 0.036 ns, in hold at
``sw_out_ready`` through the top's slow view, on the safe side. The reset inputs read
2.556 ns (partition) and 3.296 ns (top) better through the views at the slow corner, the
clock latency inside the level, and are listed without being judged.

Not checked
-----------

- The netlist with supplies was read and linked, but not compared with the GDS by LVS.
- The refusal of a ``final.def`` written from an older stage was not seen to fire.
- The top's views SPEF holds 1.6% more capacitance than the one that sign-off extracts
  from the DEF, so the comparison above uses sign-off's parasitics for both runs.
