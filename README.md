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

![pat_channel routed](runs/pat_channel_routed.png)

The picture is the routed channel of run 30 (ports on the west edge, the three SRAM strips on the
east edge). `runs/vortex_pat_routed.png` shows the routed top, with the four channels around
the spine.

The design is **not signed off**. The channel passes every check of `signoff run` (run 30). The
top is routed and streamed, and its whole sign-off run is open (see Status).

The RTL of both levels is **frozen**, with the channel's outline fixed at 954.24 x 1,428.84 µm
(*Vortex-PAT specification*, section "RTL freeze"). After the freeze an RTL change needs a reason
from a report, a review finding or a failing test. One change has been made since: the code
generators' chip-step carry, for the top's setup (run 26).

## Targets

Channel figures come from the sign-off run of run 30 and top figures from run 33 (see Status for
the commits).
Timing holds at the slow corner (1.08 V, 125 °C) with 5% OCV and the clock uncertainty, in every
mode (func, scan_shift, scan_capture, mbist); hold also at the fast corner.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Throughput | at least 1.0 sample per cycle | 1.0 (`bench_samples_per_cycle`) | sign-off bench, workload run |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | every run; channel 99.67% / 99.63%, mutants 28 of 30 and 19 of 20; top 27 of 30 and 19 of 20 | runs/30_channel_signoff.rst, runs/31_mutant_survivors.rst |
| Channel setup and hold | closed in every mode at both corners | setup +0.080 ns, hold +0.025 ns (sign-off, extracted) | runs/30_channel_signoff.rst |
| Top setup and hold | closed in every mode at both corners | **missed**. After the ECO, flow mode -0.235 ns setup slow, +0.022 ns hold fast. Sign-off: setup -0.838 ns (func, core_rst_n into `u_ch2`), -3.443 ns (scan_shift, scan_en into the TAP), hold -3.094 ns (pclk lockup latch into core_clk scan inputs) | runs/32_top_signoff.rst, runs/33_top_eco.rst |
| Unwrap logic | within 5.7 ns | 3.33 ns at placement | runs/20_placement_both_levels.rst |
| SRAM clock advance over driving registers | at least 0.86 ns slow, 0.35 ns fast | 1.41 to 1.55 ns slow, 0.54 to 0.62 ns fast, routed | runs/30_channel_signoff.rst (`10_final.rpt`) |
| Synthesized cells | channel near its 17,000 estimate through LAGS; top against 11,000 | 24,833 at LAGS = 12 (nearest in 12 to 24); top 17,529 with the channels as black boxes | runs/01_lags.rst |
| Utilization of each channel | 56%, fixing the outline at RTL freeze | 56.25% routed, in the frozen outline | runs/30_channel_signoff.rst |
| Channels between partitions | at most 30 µm | 29.40 µm | top floorplan, `make check-layout` |
| Chain lengths | within 2% of one another | 529 to 530 flops in each channel segment (0.19%), 2,479 to 2,484 through the die (0.20%); every chain shifts in simulation of both final netlists | `make check-scan` |
| Scan nets | under 8% of each partition's routed wirelength | **missed**: 9.98% on the routed channel (scan enable 87.3 mm, chains 101.5 mm of 1,892.7 mm) | `make check-layout` |
| Hold buffers | under 10% of cell area | 0.64% (channel), 0.90% (top), routed | `make check-layout` |
| Static IR drop | 2% per rail at 1.25 times the workload's power, 0.8% per level at the workload | channel 0.133% (1.60 mV) at 36.9 mW; top 0.734% (8.8 mV) at 185.4 mW from the six taps per rail | runs/30_channel_signoff.rst, runs/32_top_signoff.rst |
| March C- on all 14 macros | passes in simulation of the final netlist | passes on both final netlists, with no access against the macros' rules; the MBIST run draws 178.96 mW against the workload's 189.91 mW (0.942, finding R5) on both final netlists | `make check-mbist` |
| Four-state capture and unload | no unknown bit | no unknown bit in the capture and unload of either final netlist (4,236 and 19,849 bits); **missed** at the top after reset: scan_out[3] and [7] unknown | `make check-xprop` |
| DRC and LVS | clean | 0 and clean at both levels | runs/30_channel_signoff.rst, runs/32_top_signoff.rst |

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
`make LEVEL=vortex_pat gds views` builds the channel's views and stream first and then the top.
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

Every open item of both levels stands in `signoff/pending` with its figure or cause. The
channel's database was built with the flow of commit 7fa3c60 and judged in run 30; the top's was
built with the flow of commit ad976e1, judged in run 32, given its ECO with the flow of this
commit and judged again in run 33. `make checks` then ran on both final databases (the top's
after its ECO) with the scripts of commit 60a8a92.

Closed:

- the specification, interface, design review, integration notes and test description
- the RTL of both levels at full size, with `LAGS` set to 12 from the cell count, frozen with the
  channel's outline
- the reference model and the bench: every run passes, with coverage and both mutant bars met at
  both levels
- `pat_channel`: routed, filled and streamed in its frozen outline, with its hand-off views, and
  **SIGNOFF PASS** from `signoff run signoff/pat_channel.toml` (run 30)
- the top's floorplan, power grid with six TopMetal2 taps per rail, clock tree balanced to the
  channels' latency, routing (0 DRC markers), stream and views (runs 24 to 27 and 33)
- the project's checks on the final netlists: chain lengths and shift, four-state capture and
  unload of the channel, March C- on all 14 macros, MBIST power against the workload, TopMetal2
  spacing on both streams, clock-tree slew, utilization, channel widths and hold buffers

Open:

- `vortex_pat` sign-off: slack, crossings, electrical, structure, equiv and rtl stand open with
  their figures in `signoff/pending` (run 33). Its scan stitcher lets two synchronizers' first stages feed lockup latches, the pclk lockup latches
  miss hold into core_clk scan inputs in the functional modes, and scan_en misses setup into the
  TAP's falling-edge flops in shift
- the channel's scan nets are 9.98% of its routed wire, against under 8%
- flat timing across both levels misses in every mode (`check_flat_timing` rows)
- scan_out[3] and [7] of the top are unknown after reset in the four-state check. On the
  global-routed netlist the chains ended in flops without reset; the final netlist's tails were
  not traced yet
- mutants 21, 29 and 106 of the channel's draw survive (run 31); 21 and 106 change nothing at the
  top's ports, and 29 needs 65,279 dropped records
- the channel is 46% over its cell estimate even at the smallest accepted `LAGS` (run 01), and
  the top's own logic synthesizes to 17,529 cells against its estimate of 11,000, so both levels
  hold 109,194 placed cells against the plan's 79,000 or so (run 32)
