# Vortex-PAT

Vortex-PAT is a four-channel GNSS-R phase-altimetry tracker for the reflectometry receiver of a
small-satellite payload, built in IHP SG13G2 for a 140 MHz core clock. It follows four specular
reflection points at once. Each one has its own channel, the hardened partition `pat_channel`,
which correlates the 4-bit I/Q samples against the direct-signal code replica in 12 complex lags (the parameter LAGS),
extracts the carrier phase of the peak lag, unwraps it and filters it with a three-state Kalman
filter. The top level `vortex_pat` places the channel four times around a spine with the sample
input, four Gold-code generators, an APB3 register slave, an observable packer with two ping-pong
buffers and a 64-bit AXI4-Stream output, the MBIST controller and an IEEE 1149.1 TAP. The design
holds about 79,000 cells and 14 SRAM macros.

Layout picture: none yet, because no level has been routed.

The design is **not signed off**.

## Targets

Timing targets hold at the slow corner (1.08 V, 125 °C) with on-chip variation, and hold also at
the fast corner.

| Target | Goal | Measured |
|---|---|---|
| Throughput (`FIGURE samples_per_cycle` of the workload run) | at least 1.0 sample per cycle | not measured yet |
| Core clock | 7.1428 ns (140 MHz) in `func`, `scan_capture` and `mbist` | not measured yet |
| Setup and hold | closed in every mode at both corners | not measured yet |
| Utilization of each channel partition | 56%, fixing the outline at RTL freeze | not measured yet (52.9% at placement, before the clock tree and repair) |
| Routing channels between partitions | at most 30 µm wide | 29.4 µm in the floorplan |
| Synthesized cells | at most 1.5 times the planned 34,000 (channel) and 22,000 (top) | 27,344 and 15,858 in the flow's synthesis, RTL not frozen |
| Scan chain lengths | within 2% of one another | 2,670 to 2,675 flops as stitched in placement (0.2%), not yet simulated |
| Scan nets | under 8% of each partition's routed wirelength | not measured yet |
| Hold buffers | under 10% of cell area | not measured yet |
| Static IR drop | 2% per rail at 1.25 times the workload's power (0.8% per level at the workload) | not measured yet |
| March C- on all 14 macros | passes in simulation of the final netlist | not measured yet |
| Four-state capture and unload | no unknown bit | not measured yet |

## Documents

The documents are reStructuredText in `doc/`:

- *Vortex-PAT specification* (`doc/specification.rst`): the architecture, floorplan, clocking,
  budgets and their derivation, with the datapath and estimation arithmetic.
- *Vortex-PAT interface* (`doc/interface.rst`): everything you see at the ports and registers of
  both levels, the resets and the outcome wherever requests meet.
- *Vortex-PAT design review* (`doc/design_review.rst`): the faults found in the plan, their fixes
  and the runs that cover them.
- *Vortex-PAT integration notes* (`doc/integration.rst`): views, supply, pins and clocks for chip
  integration.
- *Vortex-PAT test description* (`doc/test.rst`): scan chains, TAP operations and the MBIST
  sequence.

`python3 -m docutils doc/specification.rst spec.html` renders a document.

## Building and testing

Run the continuous-integration test from the repository's root:

    make ci

It compares the locked limits, checks the design and the testbench of both levels with
`signoff`, runs the mutants, takes the channel through global placement with its early sign-off
and floorplan checks, and synthesizes the top. `make LEVEL=pat_channel place` runs the channel's
flow stage by stage, and build output goes to `build/<level>/`.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/pat_channel.toml` and
  `signoff/vortex_pat.toml`
- Yosys with its built-in `read_slang`, for synthesis
- OpenROAD and OpenSTA, for the flow and timing
- Verilator and Icarus Verilog, for the testbench and the four-state simulation
- KLayout with its Python module (`$PYTHON_EXE`), for layout pictures and streaming
- Python 3 with docutils, for the scripts and the documents
- the IHP SG13G2 PDK under `$PDK_ROOT/ihp-sg13g2`, with its SRAM macros, and the flow platform
  files under `$FLOW_HOME/platforms/ihp-sg13g2`

## Status

The open items of both levels, each with its figure or cause, stand in `signoff/pending`. In
short:

Closed:

- the specification with the floorplan, clocking and budget derivations, the interface, the
  design review table, the integration notes and the test description, in their first version

Open:

- the RTL of both levels, which most bench runs do not pass yet
- the outline, which is fixed at RTL freeze from the measured cell area. The current channel is
  larger than planned (25,600 logic cells against 17,000), and `LAGS` is the means to size it
- the clock tree, routing and sign-off of both levels, and the hand-off views (GDS, routed LEF,
  Liberty, netlist, SPEF)
- the shift simulation through every chain and the four-state capture simulation
- the power runs of the workload and of MBIST, which replace the power estimate of the
  specification. By that estimate the grouped MBIST draws about as much as the workload
