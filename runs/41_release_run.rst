=========================================================
Run 41: release run, make signoff from a clean checkout
=========================================================

Commands, in a fresh clone of commit bd72e6f with ``build`` linked to an empty folder::

   make signoff SIGNOFF_THREADS=8 CHECK_THREADS=6

The run rebuilt both levels from synthesis to stream and views, signed off each level and ran the
project checks on the final databases, in that order.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Time (s)
   * - build/pat_channel
     - pass
     - 4,290
   * - signoff/pat_channel (beside the top's build)
     - SIGNOFF PASS, 30 passed, record 18 of 18
     - 1,156
   * - build/vortex_pat
     - pass
     - 2,798
   * - signoff/vortex_pat
     - SIGNOFF PASS, 31 passed, record 18 of 18
     - 858
   * - check-scan-channel, check-scan-top, check-xprop-channel
     - pass
     - 58, 152, 26
   * - check-xprop-top, check-layout-channel, check-layout-top
     - pass
     - 610, 3, 3
   * - check-flat-timing
     - **fail**: setup -0.185 ns (scan_capture, recovery of ``core_rst_n`` into ``u_ch2``), hold
       -0.053 ns slow and -0.030 ns fast (top registers into channel input registers)
     - 208
   * - check-mbist, check-power
     - pass
     - 261, 673
   * - check-tm2-channel, check-tm2-top, check-clock-slew-channel, check-clock-slew-top
     - pass
     - 2, 4, 27, 26
   * - check-selftest
     - pass, 13 of 13 bad inputs failed as expected
     - 606
   * - record
     - pass, the records of both levels unchanged
     - 0

``signoff: 18 of 19 items passed``, and ``make signoff`` ended with status 1 on the flat timing
check, whose figures equal those of run 40 on the same databases. The whole run took about three
hours on a shared machine.

Both levels came out as built step by step in runs 39 and 40: the streams of both are byte for
byte the same (top ``vortex_pat.gds`` SHA-256 2e14d31b7a27...), and every sign-off figure equals
the recorded one (setup +0.100 and +0.019 ns, hold +0.027 and +0.042 ns, 36.7 and 182.9 mW).

In the same checkout, after the run::

   make handoff HANDOFF_FLOW=0 HANDOFF_THREADS=8
   make handoff-check HANDOFF_THREADS=8

packed the views that the run had built, with the verdict PASS and commit bd72e6f (no local
changes) in both manifests, and read them back: the top's netlist linked against the channel's
abstract and models at the slow, typical and fast corners, the abstracts' pins matched their
streams at both levels, and the channel's Liberty stayed within its tolerance of the channel's
sign-off in every mode (largest differences +0.163 ns setup at ``core_rst_n`` and +0.159 ns hold
at ``mbist_addr[2]``, fast corner).
