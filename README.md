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

![vortex_pat routed, channels merged](runs/vortex_pat_stream.png)

The picture is the stream of the routed top of run 38 with the four channels merged (Metal3,
Metal5, TopMetal1 and TopMetal2): the channels in the corners, each with its three SRAM strips on
its outer edge, and the spine between them with its two ping-pong buffers. `runs/pat_channel_routed.png`
shows the routed channel of run 35.

The design is **not signed off**. The channel passes every check of `signoff run` (run 35).
The top passes 29 of its 30 checks (run 38): setup, hold, crossings, equivalence with the RTL,
DRC, LVS, IR drop and the rest pass, and the gate-level runs fail from random start states on one
channel's first epoch, with the cause not found yet (see Status).

The RTL of both levels is **frozen**, with the channel's outline fixed at 954.24 x 1,428.84 µm
(*Vortex-PAT specification*, section "RTL freeze"). After the freeze an RTL change needs a reason
from a report, a review finding or a failing test. Four changes have been made since, all in the
top: the code generators' chip-step carry (run 26), the APB slave's decode with PENABLE (the
structure check of run 33), a reset synchronizer of the top's for each channel (the channels'
reset bound of run 33) and a second synchronizer for the top's own core logic, so that it leaves
reset with the channels (the gate-level runs of run 37).

## Targets

Channel figures come from its sign-off of run 35 and top figures from run 38 (see Status for the
commits). Timing holds at the slow corner (1.08 V, 125 °C) with 5% OCV and the clock uncertainty,
in every mode (func, scan_shift, scan_capture, mbist); hold also at the fast corner.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Throughput | at least 1.0 sample per cycle | 1.0 (`bench_samples_per_cycle`) | sign-off bench, workload run |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | every run at both levels; channel 99.51% / 99.45%, mutants 28 of 30 and 19 of 20; top 99.57% / 99.31%, mutants 27 of 30 and 19 of 20 | runs/35_channel_scan_wire.rst, runs/36_bench_apb_fifo.rst |
| Channel setup and hold | closed in every mode at both corners | setup +0.157 ns, hold +0.027 ns (sign-off, extracted) | runs/35_channel_scan_wire.rst |
| Top setup and hold | closed in every mode at both corners | setup +0.034 ns (scan_capture, the code generators' phase accumulator), hold +0.032 ns (sign-off, extracted, every mode) | runs/38_top_signoff.rst |
| Unwrap logic | within 5.7 ns | 3.33 ns at placement | runs/20_placement_both_levels.rst |
| SRAM clock advance over driving registers | at least 0.86 ns slow, 0.35 ns fast | 1.48 to 1.56 ns slow, 0.59 to 0.62 ns fast, routed | `build/pat_channel/10_final.rpt` (run 35) |
| Synthesized cells | channel near its 17,000 estimate through LAGS; top against 11,000 | 24,833 at LAGS = 12 (nearest in 12 to 24); top 17,583 with the channels as black boxes | runs/01_lags.rst |
| Utilization of each channel | 56%, fixing the outline at RTL freeze | 56.50% routed, in the frozen outline (die-area goal met: 1,363,457 µm²) | `make check-layout` (run 35) |
| Channels between partitions | at most 30 µm | 29.40 µm | top floorplan, `make check-layout` |
| Chain lengths | within 2% of one another | 529 to 530 flops in each channel segment, 365 to 366 in the top, 2,481 to 2,485 through the die (0.16%); every chain shifts in simulation of both final netlists | `make check-scan` |
| Scan nets | under 8% of each partition's routed wirelength | 7.80% on the routed channel (scan enable 77.0 mm, chains 66.3 mm of 1,836.7 mm) | runs/35_channel_scan_wire.rst |
| Hold buffers | under 10% of cell area | 1.29% (channel), 0.68% (top), routed | `make check-layout` |
| Static IR drop | 2% per rail at 1.25 times the workload's power, 0.8% per level at the workload | channel 0.131% at 36.7 mW; top 0.689% (8.3 mV) at 183.2 mW from the six taps per rail | runs/35_channel_scan_wire.rst, runs/38_top_signoff.rst |
| March C- on all 14 macros | passes in simulation of the final netlist | passes on both final netlists (run 38) | `make check-mbist` |
| Four-state capture and unload | no unknown bit | no unknown control output after reset and no unknown bit in the capture and unload of either final netlist (4,236 and 19,859 bits), scan_out known after reset (run 38) | `make check-xprop` |
| DRC and LVS | clean | 0 and clean at both levels | runs/35_channel_scan_wire.rst, runs/38_top_signoff.rst |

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

It compares the locked limits, checks the design, the testbench and its coverage of both levels
with `signoff`, draws the mutants, takes the channel through global placement, runs `signoff --early`
on both levels and holds the placed channel to its floorplan and scan targets
(`scripts/check_floorplan.tcl`, with a bad case that must fail). It ends with a line
`N passed, N failed`.

`make LEVEL=pat_channel place` runs the channel's flow stage by stage (synthesis, floorplan,
macros and pins, power grid, global placement with scan stitching, placement) into
`build/pat_channel/`; each stage is redone only when the content of its inputs changes.
`make LEVEL=pat_channel gds views` goes on through the clock tree, global and detailed routing,
finishing, the scripted ECO, the stream and the hand-off views (`flow/backend.mk`). The stream
carries no dates, so the same DEF always gives the same GDS.
`make LEVEL=vortex_pat gds views` builds the channel's views and stream first and then the top,
and `make LEVEL=vortex_pat picture_stream` draws the top's stream with the channels merged.
The project's own checks are `make checks` and `make check-selftest` (`flow/checks.mk`).

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff run` on each
into `build/signoff/NAME` (the top's run reads the channel's verdict there) and then every check
of `make checks` and `make check-selftest`. It renews the rows of `runs/signoff.csv` for each
level that passed (`scripts/signoff_record.py`), drafts a run record in
`build/checks/signoff/summary.txt` and ends non-zero on any miss. It takes hours and runs outside
CI. A level without a row gets its first one from `signoff run signoff/NAME.toml --record`.
`build/` may be a link to a folder elsewhere; nothing in it is kept in the repository.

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

Every open item of both levels stands in `signoff/pending` with its figure or cause. The channel's
database was built with the flow of commit 53e8c6d and judged in
run 35; the top's was built with the flow of commit 74598ed and judged in run 38. `make checks`
ran on both final databases with the scripts of the same commit. `make signoff`, which does all of
this in one run from a clean checkout, was not run end to end; its steps were run one by one.

Closed:

- the specification, interface, design review, integration notes and test description, with the
  hand-off views and their read-back checks (`make handoff`, `make handoff-check`)
- the RTL of both levels at full size, with `LAGS` set to 12 from the cell count, frozen with the
  channel's outline
- the reference model and the bench: every run passes at both levels, with coverage and both
  mutant bars met, and CI measures coverage at both levels
- `pat_channel`: routed, filled and streamed in its frozen outline with its scan nets at 7.80% of
  its wire, and **SIGNOFF PASS** from `signoff run signoff/pat_channel.toml` (run 35)
- `vortex_pat`: rebuilt on the run 35 channel with its constraints by sign-off mode, routed with
  0 markers and 0 antenna nets, streamed and viewed; 29 of the 30 checks of `signoff run
  signoff/vortex_pat.toml` pass (run 38), setup +0.034 ns and hold +0.032 ns in every mode,
  crossings, equivalence with the synthesized netlist and with the RTL, DRC, LVS and IR 0.689%
- the project's checks on both final netlists: chain lengths and shift, four-state capture and
  unload with scan_out known after reset, utilization, channel widths, scan wire and hold buffers
  (run 38)

Open:

- `vortex_pat` sign-off: the gate-level runs fail from random start states on one channel's first
  epoch, on the synthesized and final netlists of run 38. The run 33 netlists pass the same runs and
  the run 38 top fails with either channel netlist, so the cause lies in the top's RTL changes
  since run 33; it is not found yet (runs 37 and 38). The top's figures are not recorded in
  `runs/signoff.csv` until a run passes
- flat timing misses only on the top's own ports (-0.732 ns setup, -0.176 ns hold), because the
  flat session counts port budgets from a mean arrival that includes the channels' registers; the
  top's sign-off passes the same ports (run 38)
- the aligned core release (`u_core_reset_align`) was made for run 37's gate-level failures and did
  not change them; it moved `smp_ready` to the fifth core edge after `core_rst_n`
- `make signoff` was not run end to end; its steps were run one by one (runs 35 and 38)
- mutants 29 of the channel's draw (65,279 dropped records, no short test) and 21 and 106 (logic no
  port of the top can observe) survive (run 36)
- the channel is 46% over its cell estimate even at the smallest accepted `LAGS` (run 01), and
  the top's own logic synthesizes to 17,583 cells against its estimate of 11,000, so both levels
  hold about 109,000 placed cells against the plan's 79,000 or so
