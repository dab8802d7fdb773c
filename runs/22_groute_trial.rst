=========================================
Run 22: first global route of the channel
=========================================

Command (``flow/backend.mk``)::

   make LEVEL=pat_channel BUILD=<run folder> groute

The route starts from the clock tree of run 21's method, built on a placement made while the
Kalman engine's pipelining was being written (its netlist lies between runs 17 and 20). Two
earlier attempts on the same database stopped with an error after 856 s and 1,396 s; adding
``-allow_congestion`` to the antenna repair let the third finish in 319 s. From
``8_groute.rpt`` (slow and fast corners loaded, global-route parasitics)::

   route_overflow         266      (251 edges)
   after global route, before repair:
   setup_wns_slow_ns      -3.477
   hold_wns_fast_ns       -0.310
   after repair:
   setup_wns_slow_ns      -0.099
   hold_wns_slow_ns       0.193
   hold_wns_fast_ns       0.033
   hold_cells_added       34
   diodes_added           64
   utilization_pct        57.4

Every SRAM pin keeps its slack after the route (``8_groute_sram.rpt``)::

   hold at macro inputs, slow corner: 354 pins, worst slack 0.638742 ns
   setup at macro inputs, slow corner: 354 pins, worst slack 0.36683 ns
   setup of the read path, slow corner: 144 pins, worst slack 0.749972 ns
   hold at macro inputs, fast corner: 354 pins, worst slack 0.170776 ns
   hold of the read path, fast corner: 144 pins, worst slack 0.221063 ns

The 266 units of overflow rule out detailed routing from this database, as the flow's own rule
says. The overflow of the placement stage (158 in run 20) grows with the tree and repair
buffers, so the next run must start from run 20's placement with room kept around the SRAM
pin edges.

Not run: detailed routing, the sign-off modes other than the flow's, extracted parasitics.
