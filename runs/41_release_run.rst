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

The remaining checks (xprop of the top, layout, flat timing, mbist, power, tm2, clock slew, the
self-test) and the record step were still running when this table was written.

Both levels came out as built step by step in runs 39 and 40: the streams of both are byte for
byte the same (top ``vortex_pat.gds`` SHA-256 2e14d31b7a27...), and every sign-off figure equals
the recorded one (setup +0.100 and +0.019 ns, hold +0.027 and +0.042 ns, 36.7 and 182.9 mW).
