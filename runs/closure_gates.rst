Layouts with root gates and early release
=========================================

Both levels were built again on the RTL with root-level gates, early release and beat credit,
with the drawn clock trunk (run record *Drawn clock trunk*), and taken through sign-off. Every
layout run used ``make FLOW_THREADS=8``. The runs that decided something are below, in order.

First build
-----------

The first build of the new RTL placed and routed both levels in 10.5 minutes. At the top's clock
stage one shift-mode path missed by 8.86 ns::

    Startpoint: apb_rst_n (input port clocked by apb_clk)
    Endpoint: u_apb_running_sync.stage1$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
    16.541   data arrival time      7.678   data required time      -8.863   slack (VIOLATED)

The root gates took the APB reset into the core domain straight from the port. In shift mode the
tester's input delay of 16 ns then launched a crossing bounded to 8 ns, and the reset
synchronizer's scan bypass would pass the port through as well. The APB reset now reaches the
gates' enables from a register of the APB domain, cleared by that domain's reset, through the
synchronizer, and the top's sign-off configuration lists that crossing.

Sign-off of the partition then found the 16 bits of ``link_freed`` without an output delay
(``constrained``: 16 endpoints unconstrained in both modes). The partition's constraints now
list them with the other outputs to the top.

Slack on sign-off's wires
-------------------------

With the constraints mended, the flow's own report gave the partition +0.064 ns of setup slack
and sign-off -0.490 ns, on paths that cross the partition from the link band to the descriptors
on long, weakly driven wires::

    fail setup/func/slow_1p08V_125C: -0.48988 ns (at least 0), u_rx_decode.sof_time[0]$_DFF_PN0_/Q
         to u_desc.head0[17]$_DFF_PN0_/D; 21 of 10303 endpoints miss, by 4.791 ns in all

Sign-off times the slow corner with the extraction's capacitance 12% up, and route repair had
timed the nominal extraction. A first ECO on sign-off's parasitics left one path at -0.053 ns and
five pins over the slew limit, all on nets that the ECO had changed and routed again. A second
try with a 40% limit margin in the ECO added 1,723 buffers and left 205 endpoints short, and was
withdrawn. Route repair now reads its extraction scaled for each corner as sign-off does, and the
partition's ECO repairs setup to 0.1 ns, since rerouting its nets took up to 0.1 ns from a path.

================================== ============ ============ ========== =========
Partition, slow corner             Flow setup   Sign-off     Slew pins  Cap pins
================================== ============ ============ ========== =========
Nominal route repair, no ECO       +0.064 ns    -0.490 ns    0          0
First ECO (0.05 ns, 20%)           +0.353 ns    -0.053 ns    5          1
ECO with a 40% limit margin        -0.449 ns    not run      14         3
================================== ============ ============ ========== =========

Route repair was also seen to give a different ``12_route.def`` from the same ``12_droute.def``
in two runs at 8 threads, whose only differing input was a setting that route repair does not
read. The cause was not found.

Sign-off runs and checks
------------------------

The layouts of commit 676d732, each after its ECO, had one whole sign-off run each
(``signoff run signoff/LEVEL.toml --record``, 7 and 8 cores). The partition's run passed 28
groups and failed ``slack`` alone::

    fail setup/func/slow_1p08V_125C: -0.12148 ns (at least 0), u_beat_credit.link_freed[6]$_DFFE_PN0P_/Q
         to u_beat_credit.link_freed[6]$_DFFE_PN0P_/D; 1 of 10303 endpoints miss, by 0.1215 ns in all
    SIGNOFF FAIL tpg_link (not signed off): 28 passed; failed: slack

The register of ``link_freed`` feeds its own adder in the link band and also drives the output
to the top at the partition's north edge, so its net runs the height of the partition and back
through some twenty buffers. A separate port register for ``link_freed`` removes the loop from
the long wire; that RTL change was not made in this pass.

``make views`` and ``make check-all`` then ran on both runs' netlists and parasitics:

=================  ======================================  ==========
Check              Figure                                  Result
=================  ======================================  ==========
check-fourstate    0 control outputs unknown               pass
check-scan         every chain of both levels              pass
check-flat         setup -0.121 ns, hold +0.086 ns          fail
check-clock        4.302 / 0.409 / 0.340 ns, 0 segments    pass
check-power        idle 12.65% of full load                pass
check-gates        0 assertion failures                    pass
check-views        register paths 0.000 ns from flat       pass
=================  ======================================  ==========

``make check-cases`` refused all 9 bad inputs for their planted reasons. The idle ratio rose
from 8.59% to 12.65%: the delay buffers of the split gate trees (run record *Drawn clock
trunk*) run in the idle case too.
