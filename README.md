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

**Status: not signed off.** Both levels are routed to GDS on the final RTL.
The partition's whole sign-off run ends SIGNOFF OPEN on its line-rate goal
alone. The top's whole run on its final layout passed 25 groups and failed
one (electrical, on a tie-high net), but its DRC was still running after
about two hours and was stopped, so DRC, LVS, levels, goals and the record
of the top are not judged on the final GDS. What is open stands in `signoff/pending` and in the last column below.
RTL freeze is declared at commit 6cb68d1 (see below). The layouts were built
by the flow of commit 2fa8055 and the top's ECO of commit 3c6bf83, and the
figures below come from those layouts and the sign-off runs on them unless a
row names another run.

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Outbound throughput, one word a cycle | at least 935 MB/s | 940.8 MB/s | bench `+test=workload` | met |
| Maximum frames one way at the 2GFC word rate | 826 MB/s (99% of four full links) | 672.1 MB/s | bench `+test=line_rate`, sign-off goal | open: the far end's 4 KB holds one maximum frame in flight |
| Release latency less the link's offset | at most 9 cycles | 8 cycles | bench `+test=workload` | met |
| Testbench | every run passes | 12 of 12 runs at both levels | sign-off `bench` | met |
| Coverage, lines and branches | sign-off's bars | passes at both levels | sign-off `coverage` | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | partition 27 of 30 and 18 of 20; top 27 of 30 and 15 of 20 | sign-off `mutants` | met |
| Setup and hold, slow and fast corners, both modes | no negative slack | partition +0.225 ns setup, +0.094 ns hold; top passes all 48 items after its ECO | sign-off `slack` | met |
| Flat timing across the hierarchy | no negative slack | -0.141 ns in func at the slow corner on four paths from `scan_in` ports into partitions 2 and 3; every other mode and corner positive, hold +0.072 ns | `make check-flat` | open |
| Insertion delay through the hierarchy | at most 5.1 ns | 3.149 ns | `make check-clock` | met |
| Clock skew through the hierarchy, SRAM pins included | at most 0.7 ns | 0.766 ns | `make check-clock` | open |
| Clock slew | at most 0.4 ns | 0.299 ns | `make check-clock` | met |
| Trunk on Metal4 and Metal5 at double width | every segment | 13 of 144 segments off the rule (`runs/trunk_segments.rpt`) | `make check-clock` | open |
| Antennas at the partitions' edges | none | 0 with the kit's deck and no diode credit, on the merged top GDS | `runs/top_route.rst` | met |
| Idle power against full-load cell power | at most 15% | 8.45% (7.57 mW against 89.63 mW, routed, extracted) | `make check-power`, `runs/idle_power.rst` | met |
| Static IR drop per level | 1.5% | partition 0.07%; top passes | sign-off `ir` | met |
| Slew, capacitance, fanout | the grade's limits | partition passes; top: 6 pins of a tie-high net at 1.089 ns against 0.9 ns | sign-off `electrical` | open at the top |
| DRC and LVS | clean | partition: 0 DRC violations, LVS 11 of 11; top: DRC stopped unfinished after about two hours, LVS not reported | sign-off `drc`, `lvs` | met in the partition, not judged at the top |
| Four-state simulation, control outputs after reset | none unknown | 0 of 26 unknown | `make check-fourstate` | met |
| Scan shift through every chain | every chain | 4 + 20 chains | `make check-scan` | met |
| Flat utilization and outline | 52%, about 5:3 | 52.5%, 3,760 x 2,254 um (1.668:1) | `make flow-check-tpg` | met |
| Channels between partitions | at most 30 um | 30 um | floorplan check | met |
| Partition cells at `DESC_DEPTH` 44 | about 14,000 | 14,285 (synthesis) | `make flow-synth-tpg_link` | met |
| Top cells | about 12,000 | 22,309 (synthesis) | `make flow-synth-tpg` | over plan |
| Root-level clock gates | one per partition and top unit | none | plan, section Clocks | open with the customer |

The top is about 85% over its planned size: the byte credit needs a FIFO of
outstanding frame lengths per link, the merge an output FIFO of 12 beats, and
every partition signal a register on both sides. Nothing was padded or cut.
The grade set-up's table of tightened limits against the kit's values is in
`doc/grade_limits.rst`, and the specification's limits are in
`signoff/*.limits.toml`. Two misses rest on the requirements themselves: the
4 KB deskew buffer that they fix cannot keep maximum frames at line rate in
one direction, and the root-level gates that they name would stop a disabled
link's specified behaviour (plan, sections Ordering, credit and skew, and
Clocks; design review rows 19 and 25).

CI (`make ci`) passed all six steps in 19.8 minutes in a clean clone with an
empty HOME at commit f925baf. The project's checks were seen to fail on bad
inputs (`make check-cases`) in earlier work; that set was not run again on
the final layouts, and the power check's guard against a negative power
group, added since, has not been seen to fail on a bad input.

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
| `make check-all` | The project's own checks (four-state reset, scan shift, flat timing, clock targets, idle power) |
| `make model` | The Murphi models of the protocol (outside CI) |
| `make signoff` | Both levels to GDS, the sign-off command on each, the top's ECO and its second run, then the project's own checks |
