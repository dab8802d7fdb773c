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

The picture is the stream of the routed top of run 50 with the four channels merged (Metal3,
Metal5, TopMetal1 and TopMetal2): the channels in the corners, each with its three SRAM strips on
its outer edge, and the spine between them with its two ping-pong buffers. `runs/pat_channel_routed.png`
shows the routed channel of the same run.

Both levels have **SIGNOFF PASS** from `signoff run`, both in run 50, which rebuilt the channel
from its clock tree and the top from synthesis with a diode beside every macro pin that needs one
(see Status). Every project check passes on the same databases, among them the antenna ratio on
both streams with the macros' own gates and wires, and flat timing across the two levels (setup
+0.061 ns, hold +0.034 ns). Each level's timing models are corrected from its own sign-off
and held to it port by port (`make handoff-check`).

**Release 1.2** is commit 8c8fd17: one `make signoff` from a clean checkout of it (run 46) rebuilt
both levels to the streams of runs 44 and 45 byte for byte, gave SIGNOFF PASS at both with every
recorded figure reproduced, and passed every project check, 20 of 20 items; the hand-off packed
there passed its read-back checks. Its notes (`doc/release_1.2.rst`) give the changes, the sign-off
of each level, the project checks and every open item. It replaces release 1.1 (commit 33aa158,
`doc/release_1.1.rst`), whose models were optimistic and whose build did not repeat on another
machine, and release 1.0 (commit bd72e6f, `doc/release_1.0.rst`). Release 1.2 holds the seven
design faults that run 47 mends (`runs/47_design_mends.rst`): a record port that withdrew
`obs_valid` when it replaced a waiting record, the lag spacing of an unloaded epoch, a model ring
that no longer flagged an underrun after 256 dry epochs, a record lost to a filter reset, a coarse
offset not taken while the channel was disabled, an MBIST abort in a group's last cycle and an ARM
write just before the applying strobe. The signed-off state of run 50 is not a release.

The RTL of both levels is **frozen**, with the channel's outline fixed at 954.24 x 1,428.84 µm
(*Vortex-PAT specification*, section "RTL freeze"). After the freeze an RTL change needs a reason
from a report, a review finding or a failing test. Five changes have been made since: in the
top, the code generators' chip-step carry (run 26), the APB slave's decode with PENABLE (the
structure check of run 33), a reset synchronizer of the top's for each channel (the channels'
reset bound of run 33) and a second synchronizer for the top's own core logic, so that it leaves
reset with the channels (run 37); in the channel, the clock gates of the replica lines and the
correlator's dump registers open in reset, as every other gate of the channel does (the gate-level
runs of runs 37 and 38, traced in run 39). The seven mends of run 47 each answer a failing directed
test: five in the channel (`pat_obs_stream`, `pat_code_delay`, `pat_steering` twice, `pat_kalman`)
and two in the top (`pat_mbist_ctrl`, `pat_code_gen`).

## Targets

Figures come from run 50: the steps of `make signoff` at commit b7e83dc, the sign-off of both
levels and the project checks (`runs/50_antenna_diodes.rst`). Timing holds at the slow
corner (1.08 V, 125 °C) with 5% OCV and the clock uncertainty, in every mode (func, scan_shift,
scan_capture, mbist); hold also at the fast corner.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Throughput | at least 1.0 sample per cycle | 1.0 (`bench_samples_per_cycle`) | sign-off bench, workload run |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | every run at both levels, RTL and gate level; channel 99.68% / 99.64%, mutants 28 of 30 and 18 of 20 (19 of 20 with its directed bench); top 99.79% / 99.54%, mutants 27 of 30 and 20 of 20 | sign-off of run 50 |
| Channel setup and hold | closed in every mode at both corners | setup +0.092 ns, hold +0.027 ns (sign-off, extracted) | sign-off of run 50 |
| Top setup and hold | closed in every mode at both corners | setup +0.060 ns, hold +0.047 ns (sign-off, extracted, every mode, on the channels' corrected models) | sign-off of run 50 |
| Timing across both levels | closed flat, both netlists with their parasitics | setup +0.061 ns (slow), hold +0.034 ns (fast) | `make check-flat-timing` (run 50) |
| Unwrap logic | within 5.7 ns | 3.12 ns at placement | `build/pat_channel/6_place_u_unwrap.rpt` (run 50) |
| SRAM clock advance over driving registers | at least 0.86 ns slow, 0.35 ns fast | 1.45 to 1.50 ns slow, 0.54 to 0.56 ns fast, routed | `build/pat_channel/10_final.rpt` (run 50) |
| Synthesized cells | channel near its 17,000 estimate through LAGS; top against 11,000 | 25,058 at LAGS = 12 (nearest in 12 to 24); top 17,604 with the channels as black boxes | runs/01_lags.rst, sign-off of run 50 |
| Utilization of each channel | 56%, fixing the outline at RTL freeze | 56.49% routed in the frozen outline, within 0.5 points (die-area goal met: 1,363,457 µm²) | `make check-layout` (run 50) |
| Channels between partitions | at most 30 µm | 29.40 µm | top floorplan, `make check-layout` (run 50) |
| Chain lengths | within 2% of one another | 529 to 530 flops in each channel segment, 2,481 to 2,485 (0.16%) through the die; every chain shifts in simulation of both final netlists | `make check-scan` (run 50) |
| Scan nets | under 8% of each partition's routed wirelength | 7.39% on the routed channel (scan enable 85.1 mm, chains 47.3 mm of 1,792.2 mm) | `make check-layout` (run 50) |
| Hold buffers | under 10% of cell area | 1.11% (channel), 1.04% (top), routed | `make check-layout` (run 50) |
| Static IR drop | 2% per rail at 1.25 times the workload's power, 0.8% per level at the workload | channel 0.146% at 36.8 mW; top 0.680% (8.2 mV) at 183.3 mW from the six taps per rail | sign-off of run 50 |
| March C- on all 14 macros | passes in simulation of the final netlist | passes on both final netlists | `make check-mbist` (run 50) |
| Four-state capture and unload | no unknown bit | no unknown control output after reset and no unknown bit in the capture and unload of either final netlist (4,234 and 19,851 bits) | `make check-xprop` (run 50) |
| DRC and LVS | clean | 0 and clean at both levels | sign-off of run 50 |
| Antenna ratio | cumulative metal to gate area at most 200, with the macros' gates and wires | no gate over 200 on either stream (0 markers) | `make check-antenna` (run 50) |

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
- *Vortex-PAT hand-off* (`doc/handoff.rst`, generated): every view of both levels with the make
  target, run and commit that made it.
- *Vortex-PAT release 1.2* (`doc/release_1.2.rst`): the release commit, its sign-off and its open
  items; *Vortex-PAT release 1.1* (`doc/release_1.1.rst`) and *1.0* (`doc/release_1.0.rst`) for the
  releases that it replaces.

`runs/` holds the run table (`runs/table.rst`), one record for each run that decided something
and the layout pictures.

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It compares the locked limits, runs the channel's directed tests (`make bench-channel`), checks
the design, the testbench and its coverage of both levels with `signoff`, draws the mutants, runs
the antenna check on a drawn bad case that must fail (`tests/cases/antenna_late_diode.py`), takes
the channel through global placement, runs `signoff --early` on both levels and holds the placed
channel to its floorplan and scan targets (`scripts/check_floorplan.tcl`, with a bad case that
must fail). It ends with a line `N passed, N failed`.

`make LEVEL=pat_channel place` runs the channel's flow stage by stage (synthesis, floorplan,
macros and pins, power grid, global placement with scan stitching, placement) into
`build/pat_channel/`; each stage is redone only when the content of its inputs changes.
`make LEVEL=pat_channel gds views` goes on through the clock tree, global and detailed routing,
finishing, the scripted ECO, the stream and the hand-off views (`flow/backend.mk`). The stream
carries no dates, so the same DEF always gives the same GDS.
`make LEVEL=vortex_pat gds views` builds the channel's views, corrected models and stream first
(the channel's models need its sign-off timing in `build/signoff/pat_channel`) and then the top,
and `make LEVEL=vortex_pat picture_stream` draws the top's stream with the channels merged.
The project's own checks are `make checks` and `make check-selftest` (`flow/checks.mk`).

The testbench has two parts. The sign-off bench (`tb/vortex_pat_tb.sv`, twelve runs) drives the
top's ports and checks the records against the reference model in `tb/model`; `signoff run`
runs it on the RTL and on both netlists, and measures coverage and mutants with it. The channel's
directed bench (`tb/channel`, `make bench-channel`) drives one `pat_channel` at its own ports, with
the record handshake checked in every cycle. It holds the cases that the top's ports cannot show
exactly: a record replaced while it waits, the lag spacing of an unloaded epoch, a model ring left
dry for over 256 epochs, the writes that end a dry ring, a filter reset during the filter's run,
and an unloaded epoch 0 whose NCOs run on at the rates of the session before. The channel's sign-off configuration also runs it as an extra bench, which counts for
coverage and mutants but not at a release.

`make signoff` rebuilds both levels from a clean checkout to GDS: the channel first, then its
`signoff run` into `build/signoff/pat_channel`, from whose timing the channel's models are
corrected (`make LEVEL=pat_channel models`), then the top on those models, its `signoff run` (which
reads the channel's verdict) and the correction of the top's models, and last every check of
`make checks` and `make check-selftest`. It renews the rows of `runs/signoff.csv` for each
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
- KLayout with its Python module (`$PYTHON_EXE`), for streaming, pictures, the TopMetal2 check and
  the antenna check, which runs a copy of the kit's antenna deck made at run time
- Python 3 with docutils, for the scripts and the documents
- the IHP SG13G2 PDK under `$PDK_ROOT/ihp-sg13g2`, with its SRAM macros, and the flow platform
  files under `$FLOW_HOME/platforms/ihp-sg13g2`

## Status

No item of either level is open in `signoff/pending`. Run 50 (`runs/50_antenna_diodes.rst`)
answers antenna faults of run 49's streams that neither `signoff` nor the router's check showed: on
nets that cross a macro's edge, counted with the macro's own gate and wire, two SRAM inputs of the
channel and thirteen channel inputs at the top were over the cumulative ratio of 200, the worst at
749. The flow now puts a diode beside the macros' pins (`flow/scripts/pin_diodes.tcl`), and `make
check-antenna` measures both streams with a copy of the kit's deck that counts a diode or driver
only from the layer that joins it. The channel was rebuilt from its clock-tree database and the
top from synthesis, step by step as `make signoff` runs them, at commit b7e83dc. Both levels gave
**SIGNOFF PASS**, and all 15 project checks passed on their databases, among them `make
check-antenna` with no antenna marker on either stream. The self-test failed once, on its power
case, which reads the power check's folder where this run had not put it, and passed 14 of 14 on
a copy of that folder. `runs/signoff.csv` holds run 50's figures, and the layout pictures in `runs/` and the
generated hand-off documents are run 50's.

The top bench's run `test=resets` now moves every register of the top, the channels and the code
generators off its reset value before each core reset and reads it back at its reset value after
it, so a lost register reset fails the run. Of 23 lost resets tried one at a time on scratch copies
of the RTL, all 23 fail it; before, at least 11 of them passed every run, the MEM_DATA read
register among them. The change also mends the run itself: the stream was stopped with a sample
still on the port, so every session after a reset started one sample late and tracked nothing.

Release 1.2 (commit 8c8fd17) stays buildable with `make signoff` from its own checkout (run 46),
and holds the seven faults that run 47 mends.

What repeats across machines: release 1.1 did not; a build of it on another machine of the same
kind differed from the channel's clock tree on, and its top failed the sign-off record on two
endpoint counts (run 44). Both causes were the project's and are fixed: the channel's tree stage
ordered the SRAM clock pins by memory address, and the lockup latches' exceptions counted the
antenna diodes on the latches' nets. A third cause was a tool's: OpenROAD's `optimize_mirroring`
mirrored one cell more or less in the top's placement under other heap settings, and the top no
longer calls it. Under other heap settings (`GLIBC_TUNABLES`, the condition that showed the
fault here) both levels now build to the same DEFs and streams as in the default process (runs 44
and 45). Another machine was not available to try; the database files (`.odb`) themselves differ
in a few bytes of OpenROAD's internal order from the global route on, with the same DEF, so their
hashes are no measure of a repeat, while the streams are.

Closed:

- the specification, interface, design review, integration notes and test description, with the
  hand-off views and their read-back checks (`make handoff`, `make handoff-check`)
- the RTL of both levels at full size, with `LAGS` set to 12 from the cell count, frozen with the
  channel's outline, and the seven mends of run 47, each with a directed test that fails on the
  RTL of release 1.2 and passes on the mended RTL
- the reference model and the bench: every run passes at both levels, RTL and gate level, from
  random and from known start states, with coverage and both mutant bars met, and CI measures
  coverage at both levels. The model follows the mended rules (the dry ring, the underrun test in
  its own cycle, the record of an epoch whose filter run is reset), and the channel's six directed
  tests pass (`make bench-channel`, in CI), three of them also against the model. After each core
  reset the run `test=resets` reads every register with a reset value, having moved it off that
  value first
- `pat_channel`: routed, filled and streamed in its frozen outline at 56.49% utilization with scan
  nets at 7.39% of its wire and 231 diodes at its SRAM inputs, and **SIGNOFF PASS** from `signoff
  run signoff/pat_channel.toml` (run 50): setup +0.092 ns, hold +0.027 ns
- `vortex_pat`: built on the run 50 channel and its corrected models, with 943 diodes at the
  channels' and SRAMs' inputs and at the gates that the channels drive, routed with 0 markers and
  0 antenna nets, streamed and viewed, and **SIGNOFF PASS** from `signoff run
  signoff/vortex_pat.toml` (run 50): setup +0.060 ns and hold +0.047 ns in every mode, gate-level
  runs 24 of 24, crossings, equivalence with the synthesized netlist and with the RTL, DRC, LVS and
  IR 0.680% (8.2 mV). Its hold repair reads the channels' models with no scale factor
- the antenna ratio on both streams, with the macros' own gates and wires and a diode or driver
  counted only from the layer that joins it (`make check-antenna`, run 50): no gate over 200 on the
  channel and none on the top
- timing across both levels, flat (`make check-flat-timing`, run 50): setup +0.061 ns and hold
  +0.034 ns in every mode
- the timing models of both levels, corrected from each level's own sign-off (the `models` stage,
  `scripts/model_correct.py`) and held to it by `make handoff-check`: at most +0.004 ns (channel)
  and +0.005 ns (top) optimistic at any port, corner and mode, and between -0.002 and +0.003 ns
  at each check's worst port (run 50); the
  check fails on a model made 20 ps optimistic at one port (its self-test). Why the raw models
  were optimistic, port by port: `runs/44_repeat_and_models.rst`
- every project check on both final databases: chain lengths and shift, four-state capture and
  unload, utilization, channel widths, scan wire, hold buffers, flat timing, March C- on the
  netlists, MBIST power against the workload's, TopMetal2 spacing, clock-net slew and the antenna
  ratio (run 50)

Open:

- SRAM inputs without a diode of their own: in each channel the 291 inputs that tie cells drive,
  which their tie's diffusion serves, and 46 clusters of inputs on nets already at the fanout limit
  of 8 (41 at the top), which only their drivers serve. No gate of run 50's streams is over 200,
  but a later route can change that, and only `make check-antenna` would show it. Gates over 200
  and up to 220 on the check's measure stand and are listed, since the router's antenna model and
  that measure differ by over 20% on the same nets

- the models' one view for all modes: each port follows its worst mode, so a port is pessimistic
  in modes where its paths are shorter; and `core_rst_n`, `presetn` and `trst_n` in func and mbist,
  where only a path delay to the synchronizers times them, are not compared, since no model arc
  holds such an exception (*Vortex-PAT integration notes*, "Timing models")
- at two kinds of port of the top's raw model, `scan_in` hold and the APB outputs, the measured
  on-chip variation explains only part of the optimism; the rest was not traced (run 44). The
  correction moves them by their measured difference regardless
- mutants: 22 and 30 of the channel's draw and 108 of its control draw survive (30 needs 65,279
  dropped records, no short test; 22 and 108 change no specified behaviour; runs 47, 49 and 50), with
  the channel's directed bench counted as an extra bench; without it, as at a release, 100
  survives too (28 of 30 and 18 of 20). 12, 25 and 27 of the top's draw survive (runs 31, 49 and
  50)
- the channel is 47% over its cell estimate even at the smallest accepted `LAGS` (25,058 cells
  in run 50, 24,780 before the mends; run 01), and the top's own logic synthesizes to 17,604
  cells against its estimate of 11,000, so both levels hold about 109,000 placed cells against
  the plan's 79,000 or so. The area recovery of a release 2.0 is not started
- the directed test dry_write passes on the RTL of release 1.2 as well, since that RTL has no dry
  ring and gives the same flags; it tests finer points of the mend and fails on a copy of
  `pat_steering` with the tested part of the mend removed
- the stream check after an MBIST abort sees only a long stall: the channels stay disabled during
  MBIST, so the first record comes about 2,800 cycles after the abort, and a buffer hold of up to
  about 2,000 cycles past the guard would pass. The guard itself is bounded by a status read 23
  cycles after the core sees the abort
- the channel's directed bench does not build in Icarus Verilog, so its race-free drive was
  compared between simulators only in a small probe; the top bench starts its sample stream just
  after a rising edge in five places, on which no check was found to depend
- a record whose unwrapped phase was cleared after `unwrap_valid` (by CTRL.unwrap_reset or a session
  start) carries 0 in that field, as specified, which software cannot tell from a measured 0
- the interface gives no `core_clk` cycle at which an APB write takes effect relative to its
  access phase, and no latency of the packer, so the outcomes of the generator's update table that
  depend on the cycle, and the stream check's bound, rest on measurement and the bench's own
  allowance
