Flow checks in CI
=================

``make flow-ci`` takes the partition from the RTL through global placement and scan
stitching, checks the placed layout and its constraints, and proves the placed netlist
equal to the RTL. From an empty build it took 43 s on 8 threads, against the 20 minutes
that CI aims at:

::

  layout checks PASS
  equivalence: tpg_link netlist equals the RTL
  flow-ci: 43 s, exit 0

The equivalence checker's own verdict lines are kept in ``tools/``.

The sign-off command's early run (``make early-tpg_link``) also read the placed DEF and
passed its lock, sdc, constrained and exceptions checks (SIGNOFF PARTIAL), once the flow
used the platform's technology view that sign-off reads.

Equivalence
-----------

The reference is written from the RTL without ``scan_out``, and the netlist copy turns
``scan_out`` into a plain wire, because stitching rewires it. ``scan_en`` is held at 0 and
the reset is named. Two settings need a reason:

- The kit has no plain flop with a set pin, so the 65 registers that preset (the CRC
  states among them) hold their complement in a flop with a clear pin. The checker
  then finds no partner of their own for them and refuses them under its rule on
  control pulses, so that rule is off, and glitches on clocks and resets are not looked
  for. The register pairing by polarity, which would avoid this, wants plain resets,
  and the reset multiplexer for ``scan_mode`` is not plain.
- The proof rests on the synthesis stages as hints, so a netlist must be proved with
  the stages of its own synthesis.

Checks seen to fail
-------------------

Each check was run once on a damaged copy under ``build/flow`` (never committed), and
each failed as it should.

================================================  ===============================
Bad input                                         Check that failed
================================================  ===============================
A false path to ``link_tx_dat*_typo``             constraint that matches nothing
Output delay of ``head0_valid`` removed           unconstrained endpoint
Transmit macro moved onto its twin                illegal macro
One cell's VDD pin cut                            unconnected supply
One ``sg13g2_and2_1`` made an ``or2``             equivalence
Receive macro turned to R0, a link pin moved      floorplan check
================================================  ===============================

What they printed:

::

  [WARNING STA-0366] port 'link_tx_dat*_typo' not found.
  flow-ci: a constraint matches nothing

  Warning: There is 1 unconstrained endpoint.
  flow-ci: an endpoint is unconstrained

  FAULT macro u_tx_buffer.u_ram_high overlaps u_tx_buffer.u_ram_low
  FAULT macro u_tx_buffer.u_ram_low overlaps u_tx_buffer.u_ram_high
  FAULT supply pin u_credit._0800_/VDD is not on the grid
  layout checks FAIL (3 faults)

  equivalence: tpg_link netlist differs from the RTL

  FAIL keep-outs
    u_rx_buffer.u_ram_high has no keep-out of 10.0 um
  FAIL pin sides (449 pins)
    link_rx_valid is on the top edge, not bottom
  FAIL macro orientations
    u_rx_buffer.u_ram_high is R0, not MX
  3 of 6 checks hold

The equivalence checker named the changed gate, ``u_credit._0725_``, as the suspect.

Not covered
-----------

CI places only the partition. The top's floorplan and scan check runs with
``make flow-check-tpg`` outside CI, and the top is not proved equivalent. The chain
check follows chains through buffers and inverters but does not shift data through
them; that is the scan simulation's job.
