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

![Placed top level](runs/tpg_placed.png)

**Status: not signed off.** The specification, the protocol models, the full
RTL with all 16 macros, the testbench and the constraints are in place, and
both levels are placed on their designed 5:3 floorplan with positive slack at
the slow corner. The partition is routed on the final RTL, and its whole sign-off run
ends SIGNOFF OPEN with only the mutants open. The top is placed but
not yet given a clock tree or routed, so no level has a whole SIGNOFF PASS.
RTL freeze has not been declared. The figures below come from commit 4697251
(the last RTL change) unless the row says otherwise; what is open is listed in
`signoff/pending` and in the last column.

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Outbound throughput, maximum frames | at least 935 MB/s | 940.8 MB/s | bench `+test=workload` | met |
| Release latency less the link's offset | at most 9 cycles | 8 cycles | bench `+test=workload` | met |
| Idle cycles between released frames | at most 1 | at most 1 in all eleven runs | bench, every run | met |
| Testbench | every run passes | 11 of 11 runs, both levels | `make bench-tpg`, `make bench-tpg_link` | met |
| Coverage, lines and branches | 90% | 97.7%, 96.3% | sign-off `--only coverage` on the top | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 25 of 30, 15 of 20 | sign-off `--only mutants` on the top | open |
| Placed setup slack, slow corner, aged | WNS no worse than -0.43 ns | 0.000 ns WNS at both levels (worst +0.529 ns partition, +0.717 ns top) | `runs/outline_44.rst` | met |
| Flat utilization and outline | 52%, about 5:3 | 52.2%, 3,760 x 2,254 um (1.668:1) | `runs/outline_44.rst` | met |
| Channels between partitions | at most 30 um | 30 um | floorplan check | met |
| Routed partition, whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 27 groups pass (DRC, LVS, IR, power, slack at +0.508 ns setup and +0.097 ns hold among them); mutants open | `runs/partition_route.rst` | open (mutants) |
| Insertion delay through the hierarchy | 5.1 ns | partition 1.99 ns alone; top has no tree | `runs/partition_route.rst` | open |
| Clock skew, SRAM pins included | 0.7 ns | partition 0.32 ns alone | `runs/partition_route.rst` | open |
| Idle power against full-load cell power | at most 15% | 8.5% on placed netlists without a clock tree, 10.5% to 13.2% with the tree's share (estimates) | `make check-power`, `runs/idle_power.rst` | open until measured routed |
| Static IR drop per level | 1.5% | partition passes in its whole sign-off run; top not run | `runs/partition_route.rst` | open at the top |
| Four-state simulation, control outputs after reset | none unknown | 0 of 26 unknown | `make check-fourstate` | met |
| Scan shift through every chain | every chain | placed netlists, 4 + 20 chains | `make check-scan` | met on placed netlists |
| Flat timing across the hierarchy | no negative slack | not run on a routed top | `make check-flat` | open |
| DRC and LVS | clean | partition clean (DRC 3 of 3, LVS 11 of 11); top has no GDS | `runs/partition_route.rst` | open at the top |
| Partition cells at `DESC_DEPTH` 44 | about 14,000 | 14,090 (synthesis) | `make flow-synth-tpg_link` | met |
| Top cells | about 12,000 | 22,017 (synthesis) | `make flow-synth-tpg` | over plan |

The top is about 80% over its planned size: the byte credit needs a FIFO of
outstanding frame lengths per link, the merge an output FIFO of 12 beats, and
every partition signal a register on both sides. Nothing was padded or cut.
The grade set-up's table of tightened limits against the kit's values is in
`doc/grade_limits.rst`, and the specification's limits are in
`signoff/*.limits.toml`.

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
| `make check-all` | The project's own checks (four-state reset, scan shift, flat timing, clock targets, idle power) |
| `make model` | The Murphi models of the protocol (outside CI) |
| `make signoff` | The sign-off command on every level |
