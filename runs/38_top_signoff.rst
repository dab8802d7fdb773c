=========================================
Run 38: the top rebuilt and signed off
=========================================

Commands::

   make LEVEL=vortex_pat gds views picture_final picture_stream
   signoff run signoff/pat_channel.toml -j 6                 (again, after the last RTL and bench change)
   signoff run signoff/vortex_pat.toml -j 8 --record
   make -k CHECK_THREADS=6 checks

The top was built from synthesis on the channel of run 35 with the fixes that run 37 asked for:
the top's core logic released in the same cycle as the channels, scan_en from another clock
bounded at each clock's SCE pins and the channels' scan_en pins, test_mode on one clock, and top
segments equal within one flop. The first attempt of this run stopped at global placement, where
the stitcher had taken ``u_core_reset_align/stage2_q`` as a chain's tail and left its first stage
without a partner; no synchronizer stage may now end a chain. A second attempt timed test_mode
launched on every clock in the flow mode (-7.15 ns at global route) and was stopped before
detailed routing.

.. list-table:: vortex_pat, flow's extraction (``8_groute.rpt``, ``10_final.rpt``, ``11_eco_*.rpt``)
   :header-rows: 1

   * - Stage
     - setup WNS slow (ns)
     - hold WNS fast (ns)
     - cells changed
   * - global route (flow mode, overflow 0)
     - -0.389
     - +0.055
     -
   * - ECO round func
     - +0.050
     - +0.021
     - 137
   * - ECO round scan_shift
     - +0.941
     - +0.021
     - 7
   * - ECO round scan_capture
     - +0.029
     - +0.021
     - 3
   * - ECO round mbist
     - +0.050
     - +0.021
     - 1

The worst path at global route was again the code generators' phase accumulator, which the func
round closed on the routed wires. Detailed routing and the ECO left 0 markers and 0 antenna nets.

The channel was signed off again after the last change to the RTL and bench, whose files its
report hashes (``SIGNOFF PASS pat_channel: 30 passed``, record included). The top's sign-off::

   PASS  slack        84 of 84 items passed  (setup +0.034 ns scan_capture, hold +0.032 ns)
   PASS  crossings, structure, equiv, rtl, constrained, exceptions, electrical, clocks, sdc
   PASS  drc, lvs, antenna, routing, grid, ir (0.689%), power (183.2 mW), levels
   PASS  bench, coverage (99.57% / 99.31%), mutants (27 of 30, 19 of 20)
   FAIL  gatesim      8 of 24 items passed
   SIGNOFF FAIL vortex_pat (not signed off): 29 passed; failed: gatesim

Every run that checks channel data fails at gate level from random start states (seeds 1 to 3)
and passes from all ones, on the synthesized and the final netlist alike, each time on the first
epoch of one channel (channel 0 from seed 1, channel 3 from seed 2)::

   MISMATCH 74796.7 ns: channel 0 epoch 0 word 1: got 060000ab95000418, expected 060000abd9000413

Two runs narrowed the cause. The same bench on the run 33 netlists passes every data run from
every start state (its only failures there are the interface changes made since: ``smp_ready``'s
edge and the APB error's wait state). The run 38 top with the run 30 channel netlist fails with
the very same values as with the run 35 channel. So the cause lies in the top's RTL changes since
run 33 (the APB decode with PENABLE, the per-channel reset synchronizers and the aligned core
release), and the aligned release, which run 37's diagnosis had aimed at it, changed none of the
failing values. A candidate not yet tested: each channel's reset now leaves a flop of the top on
the same clock edge that clocks the channel's own synchronizer, which a simulation without delays
can order either way. The item stays open in ``signoff/pending``, and the top's figures are not
recorded in ``runs/signoff.csv`` until a run passes.

Project checks (``make -k checks``) on both final databases::

   PASS  check_scan       8 chains of 529 to 530 flops; 2,481 to 2,485 through the die
   PASS  check_xprop      no unknown bit after reset or in 4,236 and 19,859 unloaded bits
   PASS  check_layout     channel 7.80% scan wire, 56.50%; top 29.40 um channels, 0.68% hold buffers
   FAIL  check_flat_timing  -0.732 ns setup (m_axis_tready into u_packer), -0.176 ns hold (scan_out)
   PASS  check_mbist      March C- on every macro of both netlists
   PASS  check_power      MBIST draws 0.944 times the workload's power (177.2 against 187.7 mW)
   PASS  check_tm2        no TM2.bR violation in either stream or the top's grid
   PASS  check_clock_slew no mode limits the clock-path slew

``make check-selftest`` was not run on this database.

The flat misses are all on the top's own ports. The flat session counts port budgets from the mean
clock arrival over every register, the channels' included, which arrive up to 1.2 ns after the
spine's packer flops (reference register ``u_ch1/u_kalman/u_engine/total_q[19]`` at 4.91 ns against
the capturing packer flop at 3.66 ns), while sign-off at the top counts them from the top's own
registers and passes them. Register-to-register and boundary paths pass flat in every mode, and
scan_en into the channels' clock gates now holds in shift with the same bound as at the top.

