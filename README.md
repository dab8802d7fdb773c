# Vortex-PAT

Vortex-PAT is a four-channel GNSS-R phase-altimetry tracker for the reflectometry receiver of a
small-satellite payload, built in IHP SG13G2 for a 140 MHz core clock. It follows four specular
reflection points at once. Each one has its own channel, the hardened partition `pat_channel`,
which correlates the 4-bit I/Q samples against the direct-signal code replica in 12 complex lags
(the sizing parameter `LAGS`), extracts the carrier phase of the peak lag, unwraps it and filters
it with a three-state Kalman filter. The top level `vortex_pat` places the channel four times
around a spine with the sample input, four Gold-code generators, an APB3 register slave, an
observable packer with two ping-pong buffers and a 64-bit AXI4-Stream output, the MBIST
controller and an IEEE 1149.1 TAP. The design holds 14 SRAM macros.

![pat_channel after detailed placement](runs/pat_channel_place.png)

The picture is the channel after detailed placement (ports on the west edge, the three SRAM
strips on the east edge). `runs/vortex_pat_place.png` shows the top's first placement.

The design is **not signed off**. Both levels are placed; neither is routed yet.

## Targets

Figures were made on the RTL of commit ca54b19 with the flow of commit 9b16a90, each by the run named. Timing holds at the slow corner
(1.08 V, 125 °C) with 5% OCV and the clock uncertainty; hold also at the fast corner.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Throughput | at least 1.0 sample per cycle | 1.0 (`FIGURE samples_per_cycle`) | bench, workload run |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs; 99.7% / 99.0%; 27 of 30 and 18 of 20 (top), both bars (channel) | runs/03_bench.rst |
| Channel placed setup slack | WNS no worse than -0.36 ns | -0.120 ns with placement parasitics (-0.721 ns with global-route parasitics), ideal clocks | runs/20_placement_both_levels.rst |
| Unwrap logic | within 5.7 ns | 3.33 ns at placement | runs/20_placement_both_levels.rst |
| Setup and hold after the clock tree | closed in every mode at both corners | flow mode only, at global route: setup -0.099 ns slow; hold +0.193 ns slow, +0.033 ns fast; overflow 266, not detail-routed | runs/21_cts_trial.rst, runs/22_groute_trial.rst |
| SRAM clock advance over driving registers | at least 0.86 ns slow, 0.35 ns fast | 0.943 to 0.970 ns slow, 0.408 to 0.421 ns fast | runs/21_cts_trial.rst |
| Synthesized cells | channel near its 17,000 estimate through LAGS; top against 11,000 | 25,002 at LAGS = 12 (nearest in 12 to 24), 24,882 now; top 15,858 | runs/01_lags.rst, runs/20_placement_both_levels.rst |
| Utilization of each channel | 56%, fixing the outline at RTL freeze | 52.9% at placement, in an outline sized for 56% after the tree and repair; not frozen | runs/20_placement_both_levels.rst |
| Channels between partitions | at most 30 µm | 29.40 µm | top floorplan, `make check-layout` |
| Chain lengths | within 2% of one another | 2,478 to 2,483 flops (0.20%), shift simulated on the placed netlists of run 20 | `make check-scan` |
| Scan nets | under 8% of each partition's routed wirelength | 11.2% estimated before routing, half of it the scan-enable tree (open) | `make check-layout` |
| Hold buffers | under 10% of cell area | 0.5% after the first tree, before routing | runs/21_cts_trial.rst |
| Static IR drop | 2% per rail at 1.25 times the workload's power | not measured yet | |
| March C- on all 14 macros | passes in simulation of the final netlist | passes on the placed netlists; no final netlist yet | `make check-mbist` |
| Four-state capture and unload | no unknown bit | none on the placed netlists; no final netlist yet | `make check-xprop` |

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

`runs/` holds the run table (`runs/table.rst`), one record for each run that decided something
and the layout pictures.

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It compares the locked limits, checks the design and the testbench of both levels with
`signoff`, draws the mutants, takes the channel through global placement, runs `signoff --early`
on both levels and holds the placed channel to its floorplan and scan targets
(`scripts/check_floorplan.tcl`, with a bad case that must fail). It ends with a line
`N passed, N failed`.

`make LEVEL=pat_channel place` runs the channel's flow stage by stage (synthesis, floorplan,
macros and pins, power grid, global placement with scan stitching, placement) into
`build/pat_channel/`; each stage is redone only when the content of its inputs changes.
`make LEVEL=vortex_pat place` builds the channel's abstract and places the top. The stages after
placement (clock tree, routing, views) are in `flow/backend.mk`, and the project's own checks
(`make checks`, `make check-selftest`) in `flow/checks.mk`. `build/` may be a link to a folder
elsewhere; nothing in it is kept in the repository.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/pat_channel.toml` and
  `signoff/vortex_pat.toml`; only its SIGNOFF PASS signs a level off
- Yosys with its built-in `read_slang`, for synthesis
- OpenROAD and OpenSTA, for the flow and timing
- Verilator and Icarus Verilog, for the testbench, the netlist simulations and the four-state
  check
- KLayout with its Python module (`$PYTHON_EXE`), for streaming, pictures and the TopMetal2 check
- Python 3 with docutils, for the scripts and the documents
- the IHP SG13G2 PDK under `$PDK_ROOT/ihp-sg13g2`, with its SRAM macros, and the flow platform
  files under `$FLOW_HOME/platforms/ihp-sg13g2`

## Status

Every open item of both levels stands in `signoff/pending` with its figure or cause.

Closed:

- the specification, interface, design review, integration notes and test description
- the RTL of both levels at full size, with `LAGS` set to 12 from the cell count
- the reference model and the bench: every run passes, with coverage and both mutant bars met
- constraints of both levels in the four modes, with `signoff --early` passing
- the channel placed on its designed floorplan within the timing target, with eight balanced
  chains and lockup latches stitched by placement
- the top placed on its floorplan from the channel's placed abstract

Open:

- routing, GDS, the hand-off views and the whole `signoff run` of both levels. The channel's
  first clock tree and global route are built (runs 21 and 22), but the route overflows by 266. At placement the
  channel reads -0.721 ns with global-route parasitics, with 158 overflow left (run 20)
- the top's first placement overflows (24,360 on 14,956 edges) and misses setup by 7 ns. The
  misses end at the channels' pins (scan_in, scan_en, core_rst_n, mbist_*), timed against the
  channel's Liberty written from its placed, ideal-clock database in the flow's own mode, and at
  the APB slave's scan enables in pclk (run 20)
- the scan wire share (11.2% estimated against 8%), the utilization after the tree and repair,
  the power and IR runs, the TopMetal2 measure on a GDS, and the netlist simulations on final
  netlists
- RTL freeze and the frozen outline, which follow the first full pass
- the channel is 46% over its cell estimate even at the smallest accepted `LAGS`, and the top's
  own logic 44% over its estimate (run 01)
