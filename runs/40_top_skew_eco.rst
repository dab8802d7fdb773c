==============================================================================
Run 40: the top rebuilt on the run 39 channel, its last setup miss closed by skew
==============================================================================

Commands::

   make signoff                                   (clean checkout of 73b6ebf, stopped after the
                                                   top's build and sign-off, see below)
   make LEVEL=vortex_pat gds views picture_final picture_stream   (ECO stage again, commit ac9bc9a)
   signoff run signoff/vortex_pat.toml -j 8 --record

The top was built from synthesis on the channel of run 39, whose timing views are now written
without the constraints' port drivers. The first build ran inside ``make signoff`` from a clean
checkout, and its channel came out byte for byte the same as the one built beside it (stream and
fast Liberty of equal SHA-256). That run was stopped after the top's sign-off: its channel
sign-off had been stopped to rerun with ``--record`` in the working tree, so the top's levels and
record checks could not pass there.

Sign-off of the first build::

   FAIL  slack        81 of 84 items passed
         setup/func, scan_capture, mbist: -0.041 ns, gen_code[0].u_code_gen/pending_double_sum[0]
         to gen_code[0].u_code_gen/pending_sum_q[32]; 1 endpoint misses
   PASS  gatesim      24 of 24 runs (the pending row for it had to go)
   PASS  equiv, rtl, crossings, constrained, exceptions, sdc, clocks, electrical, ir, bench, ...

The gate-level runs that failed in runs 37 and 38 now pass from every start state.

The one miss is the code generator's pending sum, a 33-bit ripple chain of ``nand3_1`` and
``o21ai_1`` stages from the phase and rate registers that software writes. Every ECO round's
repair found no larger cell for those stages and ended short on the routed wires:

.. list-table:: vortex_pat, flow's extraction, slow setup (ns)
   :header-rows: 1

   * - Stage
     - first build
     - with skew
   * - global route (overflow 0)
     - -0.351
     - same
   * - finish (0 markers)
     - -0.728
     - same
   * - ECO round func (107 cells)
     - -0.046
     - same
   * - ECO round scan_shift (13 cells)
     - +0.216
     - same
   * - ECO round scan_capture
     - -0.019 (5 cells)
     - +0.033 (10 cells, 5 of them skew buffers)
   * - ECO round mbist
     - +0.070
     - +0.082

An extra repair round in scan_capture on the first build made it worse (-0.068 ns). The ECO
now delays the clock of a register whose data endpoint stays under the repair's margin on the
previous round's extracted wires, by up to three ``sg13g2_buf_2`` on its own leaf, where the
paths that it launches keep the margin and twice the buffer's delay. Registers on port paths are
left alone, since the port budgets count from the tree's arrival. The scan_capture round clocked
``pending_sum_q[32]`` two buffers later and ``pending_carry_q``, ``phase_q[28]`` and
``phase_q[30]`` of the same generator one buffer later. ``insert_buffer`` on a clock leaf crashed
the timer, so the buffers are made in odb.

Sign-off of the rebuilt ECO stage, with ``--record`` since the top had no recorded figures yet::

   PASS  slack        84 of 84 items passed  (setup +0.019 ns scan_capture, +0.058 ns func and
                      mbist, +0.216 ns scan_shift; hold +0.042 ns, every mode)
   PASS  gatesim      24 of 24 items passed
   PASS  levels       1 of 1 items passed
   PASS  mutants      27 of 30 and 19 of 20 (survivors 12, 25, 27 and 94, as in run 31)
   PASS  ir           0.676% (8.1 mV) VDD, 0.641% VSS;  power 182.9 mW
   PASS  drc, lvs, equiv, rtl, crossings, constrained, exceptions, coverage and the rest
   SIGNOFF PASS vortex_pat: 30 passed; not applicable: frozen, rebuilt, faults, record

The worst setup is again the code generator, now ``gen_code[0]``'s phase accumulator in
scan_capture. The skewed registers' launched paths kept their slack.

Project checks on the final databases (``make -k checks``): scan, xprop, layout, mbist, power,
tm2 and clock slew pass at both levels. Flat timing fails::

   FLAT func         slow  setup +0.082  hold -0.053
   FLAT scan_capture slow  setup -0.185  hold -0.053   (core_rst_n into u_ch2/u_regs/sw_wdata, recovery)
   FLAT every mode   fast  hold -0.030
   worst hold path: u_mbist/ch_mbist_cmp[2] into u_ch2/mbist_cmp_q, 2.63 ns of u_ch2's own clock
   tree on the capture side

The top's sign-off, which reads the channel's Liberty model, has the same hold path at +0.042 ns
or better. In the flow's session, a 5% derate of the model's check arcs at the top
(``set_timing_derate -cell_check -early 1.05`` on ``u_ch*``) moves ``u_ch2/mbist_cmp`` from
+0.030 to -0.006 ns, short of the flat -0.053 ns, so such a derate alone would not stand in for
flat timing in the repair.

Trial on a scratch copy: check arcs derated in the hold repair
--------------------------------------------------------------

The ECO's four rounds were run again from run 40's ``10_final`` in ``build/exp_flat_eco``, with a
copy of the top's ECO script that sets ``set_timing_derate -cell_check -early 1.10`` on ``u_ch*``
before each round's hold repair. A tenth covers the model's hold optimism that the hand-off check
measured (up to 0.16 ns at the fast corner on constraints of about 1.6 ns). Then
``make check-flat-timing TOP_BUILD=build/exp_flat_eco``:

.. list-table:: flat timing (ns), run 40 against the trial
   :header-rows: 1

   * - Figure
     - run 40
     - trial
   * - hold, fast, every mode
     - -0.030
     - +0.028
   * - hold, slow, every mode
     - -0.053
     - +0.127
   * - setup, scan_capture, slow
     - -0.185
     - -0.175
   * - setup, other modes, slow
     - +0.082
     - +0.082
   * - hold buffers in the func round
     - 1
     - 170
   * - flow's setup after the last round
     - +0.033
     - +0.035

The derate closes hold across the channel's edge. The recovery of ``core_rst_n`` into ``u_ch2``
in scan_capture stays, since it is a setup check that hold buffers do not touch. The trial was
not signed off and is not the released database; the release keeps run 40's ECO.

The recovery path, as flat timing reads it at the slow corner: ``core_rst_n`` enters at 0.71 ns
after the reference register's clock, passes a 0.61 ns hold delay cell (``hold10695``) that the
top's repair put at the input, 2.1 ns of buffers and wire to ``u_ch2``, the bypass multiplexers of
both reset synchronizers, and the channel's test-mode reset tree, whose last two stages are
``sg13g2_buf_1`` of 0.9 and 1.0 ns. Taking the hold cell off that input, or stronger last stages in
the channel's reset tree, are the next candidates.
