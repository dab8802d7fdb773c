===========================================================
Run 21: first clock tree of the channel, SRAM clock advance
===========================================================

Command (the back-end stages in ``flow/backend.mk``)::

   make LEVEL=pat_channel BUILD=<run folder> cts

The tree was built on a placement of the channel at ``LAGS`` = 12 made between runs 17 and 20
(global-route overflow 170, the Kalman engine not yet pipelined), so its figures are a trial of
the clock-tree stage, not of the current placement. ``cts.tcl`` builds the register tree with a
cluster size of 8 (the kit's fanout limit); ``cts_sram.tcl`` then hangs the three macros' clock
pins on an early point of the tree, so that each macro is clocked ahead of the registers that
drive it, sources the constraints again with ``clock_tree_built`` set and repairs setup and hold
with the slow and fast corners loaded.

Clock advance of each macro over its driving registers, after repair (the specification asks at
least 0.86 ns slow and 0.35 ns fast, from the largest input hold)::

   u_delay_model/u_macro    slow advance 0.959   fast advance 0.413
   u_phase_model/u_macro    slow advance 0.970   fast advance 0.421
   u_waveform/u_macro       slow advance 0.943   fast advance 0.408

Every SRAM pin's slack (``7_cts_sram.rpt``, one line a pin)::

   hold at macro inputs, slow corner: 354 pins, worst slack 0.605039 ns
   setup at macro inputs, slow corner: 354 pins, worst slack 0.746558 ns
   setup of the read path, slow corner: 144 pins, worst slack 0.789649 ns
   hold of the read path, slow corner: 144 pins, worst slack 0.647801 ns
   hold at macro inputs, fast corner: 354 pins, worst slack 0.21224 ns
   setup at macro inputs, fast corner: 354 pins, worst slack 4.266159 ns
   setup of the read path, fast corner: 144 pins, worst slack 4.689074 ns
   hold of the read path, fast corner: 144 pins, worst slack 0.238543 ns

.. list-table:: Whole channel, ideal-clock placement against the built tree (placement parasitics)
   :header-rows: 1

   * - Figure
     - after the tree
     - after repair
   * - setup WNS / TNS, slow (ns)
     - -0.803 / -5.716
     - -0.167 / -0.167
   * - hold WNS, slow (ns)
     - -0.178
     - 0.204
   * - hold WNS, fast (ns)
     - -0.160
     - 0.045
   * - hold buffers
     - 0
     - 172 cells, 2,809 um2, 0.5% of cell area

No SRAM data pin needed a hold buffer, which is what the advance is for (review finding R6).
Register clock latency spans 2.549 to 2.971 ns (median 2.688) over 4,100 sinks; utilization is
57.3% after the tree and repair.

Not checked: the scan_shift, scan_capture and mbist modes (only the flow's mode was repaired and
reported), global and detailed routing (the first global route of this tree ended with an error
after 856 s and is being looked into), and extracted parasitics.
