=====================================================================
Run 37: the top rebuilt on the run 35 channel, with an ECO round a mode
=====================================================================

Commands::

   make LEVEL=vortex_pat gds views picture_final
   signoff run signoff/vortex_pat.toml -j 8 --record

The top was built from synthesis on the channel of run 35, with the constraints, stitcher, reset
distribution and soft blockages of run 34, and with the ECO in one round for each sign-off mode.

.. list-table:: vortex_pat, slow corner setup and fast corner hold (ns), flow's extraction
   :header-rows: 1

   * - Stage
     - overflow
     - setup WNS
     - hold WNS fast
   * - global route (flow mode)
     - 0
     - -0.176
     - +0.047
   * - finish (flow mode)
     - 0 markers
     - -0.195
     - +0.058
   * - ECO round func (70 cells)
     -
     - +0.034
     - +0.061
   * - ECO round scan_shift (5 cells)
     -
     - +0.752
     - +0.058
   * - ECO round scan_capture (1 cell)
     -
     - +0.034
     - +0.058
   * - ECO round mbist
     -
     - nothing to change
     -

The scan_capture round first stopped the build with RSZ-0074: the resizer found a net that the
previous round's incremental route had left without a whole global route. The top's ECO is now a
script of its own (``flow/scripts/vortex_pat/eco.tcl``) that routes a later round globally afresh
and logs a repair that stops; the round then goes on. The channel keeps the common script, with
which its signed-off database was built. The same error recurred in that round after the fresh
global route and was logged; its setup slack was already +0.034 ns.

Sign-off::

   PASS  slack, crossings, structure, equiv, rtl, electrical, clocks, drc, lvs, mutants, ir, power
   FAIL  gatesim      8 of 24 items passed
   FAIL  constrained  crossings/scan_shift: no bound on paths from scan_en launched on another clock
   FAIL  exceptions   3 of 32 exceptions match no path (the false paths through scan_en)
   FAIL  levels       the channel's report changed since: rtl/top/vortex_pat.sv
   SIGNOFF FAIL vortex_pat (not signed off): 26 passed

The gate-level runs failed from random start states (every seed, never from all ones), each on
one channel's first epoch. The channels now left reset two core edges after the top's logic, so
they missed the first code chips, and their delay lines kept stale words for the first epoch. The
RTL runs start the SRAMs at known values and passed. The top's own logic is now released through a
second synchronizer in series (``u_core_reset_align``), in the same cycle as the channels, and
``smp_ready`` rises at the fifth core edge after ``core_rst_n``.

The false paths between clocks through scan_en matched no path in sign-off's search, and left the
crossings of scan_en in shift without a bound. They are replaced by a bound of the mode's longest
period and no hold check, from the other clocks to each clock's SCE pins and the channels'
scan_en pins, which passed constrained and exceptions on this database.

The levels check failed because ``rtl/top/vortex_pat.sv`` changed while the run went on; the
channel's report hashes the whole RTL and bench, so the channel is signed off again after the
last change to either.

``make check-scan`` found the top segments 364 to 366 flops long; the stitcher now makes up the
last clock tree's share of each segment so that they end equal within one flop.

This database was not kept as the final one: the top was built again as run 38.
