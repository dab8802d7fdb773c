===============================================
Run 02 to 11: channel placement at LAGS = 16
===============================================

These runs took the channel with ``LAGS`` = 16 through global placement, placement repair and a
global route that estimates congestion (``make place``). Timing is setup at the slow corner
with 5% OCV, 0.2143 ns of uncertainty and ideal clocks. The placement figure uses placement
parasitics after repair, and the global-route figure uses the parasitics of that route.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS / TNS, placement (ns)
     - WNS, global route (ns)
     - overflow / edges
     - verdict
   * - 2
     - first placement of the complete RTL
     - not recorded
     - -0.85
     - 8234 / 3750
     - base
   * - 3
     - routability-driven placement, soft blockage in the pocket between the outer strips,
       repair with a maximum wire length of 400 um
     - -0.097 / -0.097
     - -0.90
     - 5548 / 2632
     - kept
   * - 5
     - column gap of 60 um, Metal5 straps over the SRAMs on every fourth bar pair
     - -0.074 / -0.074
     - -0.76
     - 5183 / 2476
     - kept
   * - 9
     - column gap of 80 um, inner column re-centred
     - -0.115 / -0.137
     - -6.90
     - 4332 / 2634
     - rejected
   * - 10
     - wrapper cells pulled to their SRAM's pin edge after global placement
     - -0.094 / -0.168
     - -2.76
     - 2338 / 1823
     - kept
   * - 11
     - maximum wire length of 1500 um in repair
     - -0.550 / -0.710
     - -2.72
     - 1753 / 1388
     - rejected

Run 10 is the kept state. Its placed slack meets the placement target of -0.36 ns, but the
global route still overflows beside and over the SRAM columns, and its slack there is 2.4 ns
worse. Run 11 lowered the overflow with longer repair wires, but its placed slack of -0.55 ns
misses the target, so it was not kept.

Fences around the SRAM wrappers were tried before run 10. Global placement then diverged
(GPL-0305), so the wrapper cells are moved after global placement instead.

Not checked in these runs: hold (the clocks are ideal), detailed routing and DRC, and the
fast corner. The cell area of each run was not recorded.
