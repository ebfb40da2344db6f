# Granite-TPG

Granite-TPG is the trunking port group of an avionics Fibre Channel switch.
It joins four 2GFC inter-switch links into one trunk: whole frames from the
switch core's 64-bit stream go out on the next link with credit, and frames
received on the four links come back onto the outbound stream in the order
the far end sent them, corrected for each link's skew. The block is built
for IHP SG13G2 at 117.6 MHz and the long-life grade (slow corner 1.08 V,
125 C, a 6% aging derate on top of 5% OCV), as two levels: the link
partition `tpg_link`, hardened once and placed four times, and the top `tpg`
with 16 two-port SRAM macros in all.

![Routed top level with its H tree](runs/tpg_routed.png)

**Status: not signed off.** Both levels are routed to GDS on the final RTL,
and each has completed a whole run of the sign-off command on its final
layout. Both runs end SIGNOFF OPEN: the partition on its line-rate goal alone,
and the top on the same goal and on the partition's level, which is open for
that goal. Every other group passes at both levels, DRC and LVS included. The
project's own checks meet every target but the trunk rule, which 11 short
segments miss. What is open stands in `signoff/pending` and in the last column
below. RTL freeze is declared at commit 6cb68d1 (see below). The layouts were
built by the flow of commit c413373, the top with its ECO, and the figures
below come from those layouts and the sign-off runs on them with the bench
of commit e9fa6af (`runs/closure.rst`) unless a row names another run.

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Outbound throughput, one word a cycle | at least 935 MB/s | 940.8 MB/s | bench `+test=workload` | met |
| Maximum frames one way at the 2GFC word rate | 826 MB/s (99% of four full links) | 672.2 MB/s | bench `+test=line_rate`, sign-off goal | open: the far end's 4 KB holds one maximum frame in flight |
| Release latency less the link's offset | at most 9 cycles | 8 cycles | bench `+test=workload` | met |
| Testbench | every run passes | every run at both levels (15 and 16 items); the same result in both simulators | sign-off `bench` | met |
| Coverage, lines and branches | sign-off's bars | passes at both levels | sign-off `coverage` | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | partition 27 of 30 and 19 of 20; top 27 of 30 and 17 of 20 | sign-off `mutants` | met |
| Setup and hold, slow and fast corners, both modes | no negative slack | partition +0.275 ns setup, +0.093 ns hold; top +0.447 ns, +0.106 ns | sign-off `slack` | met |
| Flat timing across the hierarchy | no negative slack | setup +0.274 ns, hold +0.093 ns | `make check-flat` | met |
| Insertion delay through the hierarchy | at most 5.1 ns | 3.533 ns | `make check-clock` | met |
| Clock skew through the hierarchy, SRAM pins included | at most 0.7 ns | 0.591 ns | `make check-clock` | met |
| Clock slew | at most 0.4 ns | 0.300 ns | `make check-clock` | met |
| Trunk on Metal4 and Metal5 at double width | every segment | 11 of 119 segments off the rule, 9 of them narrow Metal4 pieces of 0.4 to 2.2 um at buffer pins (`runs/trunk_segments.rpt`) | `make check-clock` | open |
| Antennas at the partitions' edges | none | 0 with the kit's antenna deck and no diode credit, on the merged final top GDS (22 minutes, one thread) | `runs/closure.rst` | met |
| Idle power against full-load cell power | at most 15% | 8.59% (7.80 mW against 90.85 mW, routed, extracted) | `make check-power`, `runs/idle_power.rst` | met |
| Static IR drop per level | 1.5% | partition 0.07%, top 0.11% | sign-off `ir` | met |
| Slew, capacitance, fanout | the grade's limits | pass at both levels | sign-off `electrical` | met |
| DRC and LVS | clean | 0 DRC violations at both levels with the kit's main and extra rules (862 rules; the top reads the partition as a black box passed by its own run; density not checked), LVS 11 of 11 and 10 of 10 | sign-off `drc`, `lvs` | met |
| Four-state simulation, control outputs after reset | none unknown | 0 of 26 unknown | `make check-fourstate` | met |
| Scan shift through every chain | every chain | 4 + 20 chains | `make check-scan` | met |
| Flat utilization and outline | 52%, about 5:3 | 52.3%, 3,760 x 2,254 um (1.668:1) | `make flow-check-tpg` | met |
| Channels between partitions | at most 30 um | 30 um | floorplan check | met |
| Partition cells at `DESC_DEPTH` 44 | about 14,000 | 14,285 (synthesis) | `make flow-synth-tpg_link` | met |
| Top cells | about 12,000 | 22,309 (synthesis) | `make flow-synth-tpg` | over plan |
| Root-level clock gates | one per partition and top unit | one per partition in the RTL, top units gated below the band's tap; not yet in the layout | plan, section Clocks | open |

The top is about 85% over its planned size: the byte credit needs a FIFO of
outstanding frame lengths per link, the merge an output FIFO of 12 beats, and
every partition signal a register on both sides. Nothing was padded or cut.
The grade set-up's table of tightened limits against the kit's values is in
`doc/grade_limits.rst`, and the specification's limits are in
`signoff/*.limits.toml`. One miss rests on the requirements themselves: the
4 KB deskew buffer that they fix cannot keep maximum frames at line rate in
one direction (plan, section Ordering, credit and skew; design review row
19). The root gates of the partitions are in the RTL and the specification
(*Interface of the trunking port group*, section Stopped links), and the
clock tree of the layout does not have them yet.

CI (`make ci`) passed all six steps in 10.1 minutes in a clean clone with an
empty HOME at commit e9fa6af. Each of the project's checks was seen to fail
on a bad input planted in the final layouts, and for that input's reason
(`make check-cases`, 8 of 8 refused), the power check's guard against a
negative power group among them.

## Known weaknesses

- A single-byte error in a time set's T1 or T0 passes the check nibble of the
  interface in about 6% of cases, and the frame then comes out with a wrong
  time and good status.
- At the top, three mutants of all logic survive the bench (an inverted clock
  pin on one descriptor entry's gate, a synchronizer first stage and a
  descriptor entry never reset), judged equivalent by reasoning only. Of the
  control mutants, a frame-half register reloaded every cycle and a port
  register's clock-gate enable stuck at 1 are judged unobservable by reading
  the RTL, not by proof. The third, a receive buffer counted empty while
  lost-frame R_RDYs are still due, gives one extra BB_SCr that the interface
  neither requires nor forbids (section Credit), so no test asserts it.
- Maximum frames in both directions (`both_ways`, partition bench) reach
  41.3% of line rate on one link, below the 43% that the interface gives
  (section Rates and limits), while the other links reach 64.9%. The bench
  models the far end's frames in the channel, so this rests on that model.
- The clock gates' delay buffers in the band are sized on placement estimates,
  and the skew through both levels (0.591 ns) leaves 0.11 ns to its limit.
- The hand-off views fail their own check (`make check-views`, `runs/views.rst`).
  The partition's Liberty is timed on the nominal extraction at every corner, so at
  the slow corner the top reads 0.054 ns better with it than flat. It is written in
  the functional mode only, so shift-mode paths from the top's reset and scan pins
  into a partition have no arcs in it.

## RTL freeze

The RTL is frozen at commit 6cb68d1. From then on an RTL change needs a
reason from a report, a review or a failing test, and CI runs coverage with
the bench and the mutants.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `model/` | Self-checking testbench, reference model, Murphi models of the protocol |
| `doc/` | The specification (plan, interface, partition interface, protocol), the design review, the grade limits |
| `constraints/` | SDC by mode and interface for both levels, and the generated grade set-up |
| `flow/` | Floorplan, grid, scan, placement, clock and ECO scripts of both levels, driven by make |
| `tools/` | The tool layer: synthesis script, equivalence job, make include, tool versions (see `tools/README.rst`) |
| `scripts/` | Floorplan and scan checks, the project's own checks, CI steps |
| `signoff/` | Sign-off configurations and the specification's limits |
| `runs/` | Run records, the table of runs and the layout pictures |

## Building and testing

The sign-off command `signoff` must be installed; it is the project's
sign-off, and only its SIGNOFF PASS counts as signed off. The synthesis,
layout, simulation and equivalence tools are named in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock and bench of both levels, the partition through global placement with its checks and equivalence, and early sign-off of both levels |
| `make flow-place-tpg_link flow-abstract flow-place-tpg` | Both levels through placement |
| `make flow-views-tpg_link flow-final-tpg` | The partition to GDS with its LEF and timing views, then the top to GDS |
| `make flow-eco-tpg` | The top's ECO on the parasitics of its last sign-off run, and its GDS again |
| `make views` | The hand-off views of both levels in `build/views`: GDS, LEF, Liberty at each corner, netlists with and without supplies, SPEF at each corner, SDC of each mode |
| `make check-all` | The project's own checks (four-state reset, scan shift, flat timing, clock targets, idle power, hand-off views) |
| `make check-cases` | Each of those checks on a bad input, which it must refuse for that input's reason |
| `make model` | The Murphi models of the protocol (outside CI) |
| `make signoff` | Both levels to GDS, the sign-off command on each, the top's ECO and its second run, the hand-off views, then the project's own checks |
| `make grade` | The grade set-up and its table of limits, generated from the kit's Liberty |
