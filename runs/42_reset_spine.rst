==================================================================================
Run 42: the top's ECO on the core reset's spine and the channels' hold margin
==================================================================================

Commands, in the working tree at commit dc5244d (the top's ECO stage again, on the synthesis-to-finish
stages of run 40, which that commit leaves unchanged)::

   make LEVEL=vortex_pat gds views
   signoff run signoff/vortex_pat.toml -D build=build/vortex_pat -D channel=build/pat_channel -j 8 --record
   make check-flat-timing CHECK_REQUIRE_FINAL=1 CHECK_THREADS=6
   make checks CHECK_REQUIRE_FINAL=1 CHECK_THREADS=6

Run 40 left flat timing across the two levels open (runs 39 and 40, three attempts):

- recovery -0.185 ns in scan_capture from ``core_rst_n`` into ``u_ch2``'s registers, where the top's
  sign-off read +0.21 ns at ``u_ch2/core_rst_n`` through the channel's Liberty model;
- hold -0.053 ns slow and -0.030 ns fast from the top's registers into the channels' input
  registers, where the top's sign-off read +0.042 ns.

Cause of the recovery miss, read from the flat path::

   0.606  hold10695/X  (sg13g2_dlygate4sd3_1)   at the core_rst_n pin, ahead of the whole spine
   1.48   input351 .. wire10634                   the spine's buffers, 1.4 mm north
   0.520  place8419/X  (sg13g2_buf_1)            8 loads, 0.54 ns slew, the far end of the spine
   0.46   u_ch2_reset_sync bypass, then the channel's own test-mode reset tree

The hold repair of the routed top had put the delay that the core reset synchronizer beside the
pin needs (its removal check) on the port's net, ahead of the spine, since the port's input buffer
was the path's first driver. The spine's far end kept a unit buffer from placement's repair.

Change (``flow/scripts/vortex_pat/eco.tcl``, settings in ``flow/vortex_pat.mk``): in the first ECO
round, a delay cell that is the only load of a spine port (``ECO_SPINE_PORTS = core_rst_n``) is
moved behind the spine's buffers onto the branch of the local loads (here the three pins of
``u_core_reset_sync`` on ``net10637``), and every spine buffer weaker than ``sg13g2_buf_4`` becomes
an ``sg13g2_buf_8`` (``place8419`` and ``u_ch0_reset_sync/place8418``). The rounds' hold repair then
times the result in every mode. For the hold misses, each round's hold repair scales the channels'
check arcs by 1.10 (``ECO_BLOCK_HOLD_DERATE``) and returns them to 1.0 afterwards; this closed flat
hold on a scratch copy of run 40 (+0.028 ns fast).

ECO rounds, flow's extraction, slow setup and fast hold (ns):

.. list-table::
   :header-rows: 1

   * - Round
     - setup slow
     - hold fast
     - cells added or resized
   * - before (finish of run 40)
     - -0.728
     - +0.019
     - 
   * - func (170 hold buffers)
     - -0.071
     - +0.094
     - 279
   * - scan_shift
     - +0.286
     - +0.064
     - 17
   * - scan_capture (5 skew buffers)
     - +0.082
     - +0.064
     - 10
   * - mbist
     - +0.082
     - +0.095
     - nothing changed

Sign-off, with ``--record`` since every slack figure moved by more than the record's tolerance::

   PASS  slack        84 of 84 items passed   (setup +0.057 ns, hold +0.063 ns)
   PASS  gatesim      24 of 24 items passed
   PASS  ir           0.676% (8.1 mV);  power 182.9 mW
   PASS  mutants, drc, lvs, equiv, rtl, crossings, constrained, exceptions, bench, coverage, levels
   SIGNOFF PASS vortex_pat: 30 passed; not applicable: frozen, rebuilt, faults, record

Cell area rose from 391,562 to 394,440 um2 (hold buffers); wire from 1,950,940 to 1,952,510 um.

Flat timing (``make check-flat-timing``, both netlists with their extracted parasitics)::

   mode           corner  setup WNS   hold WNS
   func           slow        0.082      0.140
   func           fast        2.147      0.032
   scan_shift     slow        0.295      0.140
   scan_shift     fast        1.843      0.032
   scan_capture   slow        0.082      0.140
   scan_capture   fast        2.147      0.032
   mbist          slow        0.082      0.140
   mbist          fast        2.147      0.032
   check_flat_timing: PASS

The worst flat setup is a code generator's search register (+0.082 ns), the worst recovery
``core_rst_n`` into ``u_buffer1``'s bypass registers (+0.090 ns); ``u_ch2``'s registers are no
longer among the five worst of the recovery group. The worst flat hold (+0.032 ns fast) lies inside
each channel, from the correlator's dump registers into its sums, 0.005 ns above the channel's own
sign-off figure. The channel's Liberty model remains optimistic against its own sign-off (the
hand-off check's comparison); the factor of 1.10 is an allowance found by experiment on run 40's
paths, not a bound derived from the model.

Project checks (``make checks``) on both final databases, all passed: scan (chains of 2,481 to
2,485 flops), four-state (19,859 unloaded bits, none unknown), layout (top hold buffers 226, 0.94%
of cell area; channels 29.40 um apart), flat timing as above, March C- on all 14 macros (done after
about 13,630 core cycles), power (176.8 mW in the MBIST run against 187.3 mW at the workload,
0.944), TopMetal2 spacing on both streams, and clock-net slew (worst 0.223 ns slow on the top).
