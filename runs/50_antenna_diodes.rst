=======================================================================
Run 50: diodes at the macro pins, and the antenna ratio on the stream
=======================================================================

The streams of run 49 break the kit's antenna rule on nets that cross a macro's edge, and
``signoff`` and the router's ``check_antennas`` both passed them. The router's antenna model
counts neither the part of an SRAM's input wire that its view leaves out nor any gate inside the
channel, whose abstract carries no antenna figures. Measured on run 49's GDS, with the macros'
gates and wires, and with a diode or driver counted only from the layer that joins it, two SRAM
BIST address inputs of the channel and thirteen channel inputs at the top were over the
cumulative ratio of 200, the worst at 749 (``u_ch2/scan_in[6]``, on Metal3). The channel's two
are found again below on a rebuild with run 49's flow; the top's were not measured again here.

The fix is in the flow, and the measure is a project check:

- ``flow/scripts/pin_diodes.tcl`` puts an ``sg13g2_antennanp`` beside the macros' pins in the
  global-route stage, before the first route and again after the hold repair, and in every ECO
  round before and after its repairs. Every SRAM input gets one, and at the top every channel
  input and every gate that a channel drives. Pins of one macro on one net within 30 µm share a
  diode, and so do driven gates on one net. A net gets only as many as leave its loads within the
  fanout limit of 8, and inputs that a tie cell drives get none.
- ``make check-antenna`` (``scripts/check_antenna.py``) runs a copy of the kit's antenna deck,
  made at run time, on each level's stream. The copy counts a diffusion only from the layer whose
  connection reaches it and holds every gate to the limit without a diode. It fails on any metal
  ratio over 220 and on any other marker, and lists every gate over 200.

Commands, at commit b7e83dc. The channel restarted from its clock-tree database, since the change
begins at global route, and the top was built from synthesis on the new channel::

   make LEVEL=pat_channel FLOW_SDC=flow/constraints/pat_channel.sdc gds views
   signoff run signoff/pat_channel.toml -D build=build/pat_channel -j 6 --out build/signoff/pat_channel
   make LEVEL=vortex_pat FLOW_SDC=flow/constraints/vortex_pat.sdc gds views
   signoff run signoff/vortex_pat.toml -D build=build/vortex_pat -D channel=build/pat_channel -j 6 --out build/signoff/vortex_pat
   make LEVEL=vortex_pat FLOW_SDC=flow/constraints/vortex_pat.sdc models
   make CHECK_REQUIRE_FINAL=1 CHECK_THREADS=3 CHECK-TARGET   (each check, see Project checks)
   make CHECK_REQUIRE_FINAL=1 CHECK_THREADS=3 check-selftest

The steps are those of ``make signoff``, run one by one, so the top's build started once the
channel's sign-off had written its timing tables.

Trials on the channel
=====================

The channel was built three times from the same clock-tree database. The first build used the
flow of run 49 and gave run 49's final cell area again. It is the baseline for the check. A fourth
build, with shared diodes but no fanout limit, was stopped in its ECO stage once its first round
showed the same fanout repairs as the second build, and is not counted.

.. list-table:: Channel builds from the clock-tree database
   :header-rows: 1

   * - Build
     - Pin diodes
     - Cell area (µm²)
     - Utilization
     - Antenna check (gates over 200)
     - Sign-off
   * - Flow of run 49
     - none
     - 545,378, as in run 49
     - 56.41%
     - three inputs: 249.5 and 228.8 fail, 217.3 stands
     - not run
   * - A diode on every SRAM input
     - 654
     - 550,513
     - 56.8%, over the 56.5% that check-layout allows
     - two flop inputs at 200.7 and 200.3, both standing within 220
     - FAIL, electrical: four BIST data pins at 0.796 ns against 0.595 ns (slow)
   * - Shared, within the fanout limit, none on tied inputs
     - 231
     - 546,465
     - 56.49%
     - 0 markers
     - PASS

On the rebuild with run 49's flow the check finds the two faults of run 49's channel again, the BIST
address inputs at 249.5 and 228.8 (``u_phase_model/u_macro/A_BIST_ADDR[0]`` and
``u_delay_model/u_macro/A_BIST_ADDR[5]``).

With a diode on every input, the diodes counted as loads in the repairs' fanout limit. In every ECO
round ``repair_design`` found 15 fanout violations and buffered the nets, which split the diodes
off their pins, and the procedure joined 26 of them back after the repair. The last round so left
a ``sg13g2_buf_1`` driving four BIST data pins of two SRAMs and their four diodes, sized before the
diodes returned::

   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_phase_model/u_macro/A_BIST_DIN[47]
        0.7956 ns (at most 0.5952)

The third build shares a diode between pins of one macro on one net within 30 µm, keeps each net
within the fanout limit and gives no diode to the 291 SRAM inputs that tie cells drive, since a
tie's own diffusion stands among the loads that share it. Of 363 untied inputs in 277 clusters,
231 got a diode and 46 clusters on full nets got none. No ECO round added or moved a diode. The
stream has no antenna marker at all, so the 46 clusters without a diode are within the limit on
this layout; a later route can change that, and the check would show it.

Channel
=======

``signoff run signoff/pat_channel.toml``: **SIGNOFF PASS**, 30 items passed.

.. list-table:: Channel, run 49 against run 50
   :header-rows: 1

   * - Figure
     - Run 49
     - Run 50
   * - Setup / hold slack (ns, sign-off)
     - +0.125 / +0.024
     - +0.092 / +0.027
   * - Cell area (µm²)
     - 545,378
     - 546,465
   * - Utilization (check-layout)
     - 56.41%
     - 56.49%
   * - Scan nets (check-layout)
     - 7.37%
     - 7.39%
   * - Hold buffers (% of cell area)
     - 1.13
     - 1.11
   * - Workload power (mW)
     - 36.81
     - 36.84
   * - Routed wire (mm, sign-off)
     - 1,770.9
     - 1,775.3
   * - Antenna check, gates over 200
     - 3 inputs, 2 over 220 (run 49's flow, rebuilt here)
     - 0

The SRAMs' clock arrives later than in run 49 (1.05 to 1.11 ns at the slow corner after
finishing, against 0.79 to 0.83). In the build with a diode on every input, the extra delay lay
on the 1.4 mm clock wire from the channel's clock input to the SRAM branch's root buffer (0.19 ns
more) and in that buffer (0.10 ns more), at unchanged cell places; in this build it was not
traced. The advance over their driving registers is 1.45 to 1.50 ns slow and 0.54 to 0.56 ns fast,
against the 0.86 and 0.35 ns that the SRAMs need.

Top
===

The top was rebuilt from synthesis on the run 50 channel and its corrected models. The global
route put 938 diodes at the channels' and SRAMs' pins and at the gates that the channels drive, in
984 clusters, 46 of them on full nets; the ECO rounds added 5 and joined 6 back to their pins'
nets. The final database holds 943. Global route: no overflow, setup -0.178 ns and hold +0.043 ns
after repair. Detailed route: 0 markers; the router's own antenna check found 64 nets in its first
round and 0 after the third.

``signoff run signoff/vortex_pat.toml``: **SIGNOFF PASS**, 31 items passed.

.. list-table:: Top, run 49 against run 50
   :header-rows: 1

   * - Figure
     - Run 49
     - Run 50
   * - Setup / hold slack (ns, sign-off)
     - +0.071 / +0.038
     - +0.060 / +0.047
   * - Cell area (µm²)
     - 396,528
     - 400,962
   * - Workload power (mW)
     - 183.68
     - 183.35
   * - Static IR drop
     - 0.689%
     - 0.680% (8.2 mV)
   * - Routed wire (mm, sign-off)
     - 1,974.1
     - 1,962.2
   * - Hold buffers (% of cell area)
     - 0.91
     - 1.04
   * - Antenna check, gates over 200
     - 13 nets, the worst at 749 (measured on run 49's stream)
     - 0

The top's worst scan-shift setup path is ``scan_en`` into the TAP's falling-edge flop
``u_tap/tdo``, 0.364 ns at the slow corner (0.694 ns in run 49). The run 49 figure of 13 nets on
the top is a measurement of run 49's stream with the same edits of the kit's deck. It was not
repeated here, since run 49's top was not rebuilt.

Project checks
==============

Each check ran on the final databases of both levels. The antenna check of the top, and the
four-state and power checks, ran beside the others with work folders of their own
(``build/checks/vortex_pat_antenna``, ``build/checks/vortex_pat_d`` and
``build/checks/pat_channel_d``), so that no two checks wrote one input list at once.

::

   PASS    check-layout-channel (4 s)
   PASS    check-tm2-channel (2 s)
   PASS    check-scan-channel (105 s)
   PASS    check-xprop-channel (46 s)
   PASS    check-clock-slew-channel (71 s)
   PASS    check-antenna-channel (413 s)
   PASS    check-layout-top (4 s)
   PASS    check-tm2-top (3 s)
   PASS    check-clock-slew-top (57 s)
   PASS    check-scan-top (227 s)
   PASS    check-xprop-top (628 s)
   PASS    check-flat-timing (480 s)
   PASS    check-antenna-top (1116 s)
   PASS    check-mbist (559 s)
   PASS    check-power (1779 s)
   PASS    models/vortex_pat (11 s)
   FAIL    check-selftest (964 s), 13 of 14, see below
   PASS    check-selftest, again (919 s), 14 of 14

Flat timing across both levels: setup +0.061 ns and hold +0.034 ns (run 49: +0.089 and +0.024).
Chains: 529 to 530 flops in each channel segment and 2,481 to 2,485 through the die (0.16%).
Four-state unload: no unknown bit in 4,234 (channel) and 19,851 (die). Clock-net slew: 0.264 ns
worst on the channel, 0.614 ns on the top, no pin over its limit. MBIST draws 177.3 mW against
187.8 mW for the workload (0.944 times).

The first self-test run failed its power case (13 of 14 bad inputs failed as expected), because
that case reads the power check's activity from the default work folder, where this run had not
put it::

   power_mbist_heavy: no windows.json in build/checks/vortex_pat/power, run make check-power first

The power check's folder was copied there from ``build/checks/vortex_pat_d`` and the self-test run
again: 14 of 14 bad inputs failed as expected, the antenna case among them.

The hand-off was packed from the final databases at commit b7e83dc (``make handoff HANDOFF_FLOW=0
HANDOFF_RUNS="pat_channel=50 vortex_pat=50"``) and passed ``make handoff-check`` and ``make
handoff-check-selftest``. The corrected models are at most +0.004 ns (channel) and +0.005 ns (top)
optimistic at any port, corner and mode, and between -0.002 and +0.003 ns at each check's worst
port. ``make handoff-docs`` regenerated ``doc/handoff.rst``, ``doc/model_bounds.rst`` and
``doc/test_chains.rst``.

What was not run: ``make signoff`` as one command from a clean checkout. Its steps ran one by one
in this checkout, with the checks in parallel as described above.
